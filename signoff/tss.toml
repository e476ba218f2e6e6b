# Sign-off configuration of the block tss, as implemented
include = ["signoff/tss.limits.toml", "signoff/tss_block.toml"]
design = "design.json"
patience = 4

[vars]
# layout variant and its synthesized netlist, as make signoff builds them
layout = "release30"
synth = "build/flow/results/asap7/tss/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "build/flow/results/asap7/tss/$layout/6_final.odb"
gds = "build/flow/results/asap7/tss/$layout/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl_models/fakeram_256x128.sv"]

# Release 3.0's own goals, 10% below release 2.1's power and 5% below its cell area.
# Power is at TT on the workload and an estimate, since it rests on the SRAM model's clock
# energy and the 5 mW that sign-off adds to each macro. The standard cells' share alone is
# held by the own check cell_power.
[[goal]]
figure = "power_mw"
max = 101.9

[[goal]]
figure = "cell_area_um2"
max = 16140
