# Orizaba-VMF sign-off limits, 1.3 GHz speed grade, from the specification
kind = "block"
kit = "asap7"
cells = 170000                      # ceiling: twice the planned 85,000 cells

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 4.43     # line buffers: 4 mW at 1.175 GHz, scaled to 1.3 GHz
macro_mw.fakeram7_64x256 = 3.32     # burst buffers: 3 mW at 1.175 GHz, scaled to 1.3 GHz

# Functional clocks: setup uncertainty is 3% of each period, hold 8 ps
# clk_core and the AXI port at 1.3 GHz; clk_pix and clk_ring as in the
# 1.175 GHz grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.0231]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 1.6835
uncertainty_ns = [0.008, 0.0505]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Scan shift: the tester drives every clock port at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AXI4 read manager: AR outputs and RREADY 380 ps, R inputs and ARREADY 400 ps
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Pixel bus into the display engine, launched on clk_pix
[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, tester-driven
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Compositor throughput, display pixels carried per core cycle: 0.95 x LANES,
# with LANES = 3 chosen at the first synthesis by the cell count
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.85

# The 1.175 GHz grade's outline, so that the chip top takes either grade:
# die 283.986 x 228.15 um
[[goal]]
figure = "die_area_um2"
max = 64792
