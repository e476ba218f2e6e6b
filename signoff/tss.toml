# Sign-off configuration of the block tss, as implemented
include = ["signoff/tss.limits.toml", "signoff/tss_block.toml"]
design = "design.json"
patience = 4

[vars]
# layout variant and its synthesized netlist, as make signoff builds them
layout = "release_eco2"
synth = "build/flow/results/asap7/tss/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "build/flow/results/asap7/tss/$layout/6_final.odb"
gds = "build/flow/results/asap7/tss/$layout/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl_models/fakeram_256x128.sv"]
