# Sign-off configuration of the block tss, as implemented
include = "signoff/tss.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tss/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tss/base/6_final.odb"
gds = "build/flow/results/asap7/tss/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tss_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl_models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1"
