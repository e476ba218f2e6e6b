# Sign-off configuration of the block tss, as implemented
include = "signoff/tss.limits.toml"
design = "design.json"
patience = 4

[vars]
# layout variant and its synthesized netlist; make signoff sets both for a clean build
layout = "r3"
synth = "build/flow/results/asap7/tss/r3/3_place.v"

[files]
# For r3 the synthesized netlist of its RTL was overwritten by a later synthesis, so the
# netlist written from its placed database stands in for it.
synth = "$synth"
odb = "build/flow/results/asap7/tss/$layout/6_final.odb"
gds = "build/flow/results/asap7/tss/$layout/6_final.gds"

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
