# Orizaba-VMF sign-off configuration, following the implementation
include = "signoff/orizaba_vmf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/orizaba_vmf.v"
def   = "build/flow/results/asap7/orizaba_vmf/base/6_final.def"
gds   = "build/flow/results/asap7/orizaba_vmf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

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
patch = "tests/faults/lane_stall.patch"
fails = "bench"
