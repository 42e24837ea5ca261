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
