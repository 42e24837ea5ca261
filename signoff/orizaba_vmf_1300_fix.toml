# Orizaba-VMF 1.3 GHz grade, reset and two-lane fixes laid out again (release 1.5)
include = "signoff/orizaba_vmf_1300.limits.toml"
name = "orizaba_vmf_1300_fix"
design = "fix1300/design.json"

# Power and drop take their activity from the workload run at the grade's own
# clocks: clk_core 0.769 ns, clk_pix 1.6835 ns, clk_ring 5.0 ns.
power.workload = "test=workload,pix_period_ns=1.6835,ring_period_ns=5.0"

[files]
synth = "build/f1300/synth/orizaba_vmf.v"
def   = "build/f1300/flow/results/asap7/orizaba_vmf/base/6_final.def"
gds   = "build/f1300/flow/results/asap7/orizaba_vmf/base/6_final.gds"

# The fixed RTL through the tape-out base's flow, with its spare islands and
# leakage recovery. The chip top sees no change: the abstract below must
# equal release 1.2's, which holds the outline, the pins and their order.

[[mode]]
name = "func"
sdc = ["build/g1300/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Hand-off views: the abstract just built from the final routed database
# must equal release 1.2's committed one, and the timing models this release's.
[[rebuilt]]
committed = "grade1300/views/orizaba_vmf.lef"
built = "build/f1300/views/orizaba_vmf.lef"

[[rebuilt]]
committed = "fix1300/views/orizaba_vmf_func_*.lib"
built = "build/f1300/views/orizaba_vmf_func_*.lib"

# Scan is stitched after placement: the chains rewire scan_out and every
# flop's scan input, and scan_en reaches the flops and the clock gates.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock, reset and scan ports in mode func: the limits give them no entry.
# Resets and scan pins are held or bounded by exceptions, so half a period
# of their clock is budgeted, with the ports' common driver and load.
[[timing.port]]
name = "clk_*"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Finding 1 of the design review: a lane stalled one cycle in ten must miss
# the throughput goal of the workload run.
[[fault]]
patch = "fix1300/faults/lane_stall.patch"
fails = "bench"

# Gated clocks of specification section 11.6, watched on the clock gate
# cells. It reaches inside the design, and an extra bench never counts at a
# release.
[[extra_bench]]
top = "clock_gate_tb"
files = ["build/f1300/src/tb/bench_pkg.sv", "build/f1300/src/tb/axi_memory.sv", "build/f1300/src/tb/ring_master.sv",
         "build/f1300/src/tb/pixel_monitor.sv", "build/f1300/src/tb/scoreboard.sv", "build/f1300/src/tb/bench_tests.sv",
         "tests/clock_gate_tb.sv"]
plusargs = ["+seed=1"]

# The AR fields that AXI4 lets the block hold constant
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every burst is 16 beats of 32 bytes, INCR, normal non-cacheable bufferable, unprivileged non-secure data"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_ring_n"]
to = ["u_core_reset.stage1", "u_pix_reset.stage1", "u_ring_reset.stage1"]
modes = ["func"]
reason = "each reset pin enters the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_pix_reset.stage2", "u_ring_reset.stage2"]
reason = "a domain's synchronized reset reaches the other domains as a level through two flops, so that each receiver knows its sender is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray", "u_pixel_fifo.read_gray"]
reason = "Gray-coded pixel FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_timing_generator.frame_toggle"]
to = ["u_frame_control.u_frame_toggle_sync.stage1"]
reason = "frame start toggle into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_generation", "u_timing_generator.loaded_generation"]
reason = "commit generation to clk_pix and loaded generation back to clk_ring, as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_timing_generator.underflow_status", "u_frame_control.read_error_status", "u_ring_node.underflow_clear", "u_ring_node.read_error_clear"]
reason = "sticky status levels to clk_ring and their clear toggles back to the source domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.counters_toggle"]
reason = "toggle that says the performance counters of the last frame are stable"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed", "u_ring_node.committed_mute"]
reason = "committed set, held unchanged while the commit is pending and loaded at a frame start that follows the synchronized commit generation"

[[crossing]]
scheme = "qualified"
from = ["u_timing_generator.pixel_shadow", "u_timing_generator.frame_toggle"]
to = ["u_frame_control.core_shadow", "u_frame_control.entry_parity"]
reason = "pixel shadow and frame parity, stable for the whole frame and loaded after the synchronized frame toggle"

[[crossing]]
scheme = "qualified"
from = ["u_frame_control.pixel_count", "u_frame_control.cycle_count", "u_frame_control.frame_count"]
reason = "counter words, held for a frame and copied after the synchronized counters toggle"

# ------------------------------------------------------------------------------
# Grade targets
# ------------------------------------------------------------------------------

# The release's floors, and at SS the 10 ps reserve that the leakage
# recovery leaves for metal-only changes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_scan_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_scan_FF_ns"
min = 0.005
