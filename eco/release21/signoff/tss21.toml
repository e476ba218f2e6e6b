# Sign-off configuration of release 2.1, a metal-only ECO on the release 2.0 layout
include = ["signoff/tss.limits.toml", "signoff/tss_block.toml"]
design = "build/eco/design.json"
patience = 4

[vars]
# ECO layout, the synthesis of the patched RTL and the rebuilt 2.0 layout, as make signoff builds them
layout = "release21"
synth = "build/flow/results/asap7/tss/patched/1_2_yosys.v"
start = "release_eco2"

[files]
synth = "$synth"
odb = "build/flow/results/asap7/tss/$layout/6_final.odb"
gds = "build/flow/results/asap7/tss/$layout/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl_models/fakeram_256x128.sv"]

# Release 2.0's final database, rebuilt by make from the unchanged 2.0 sources
[frozen]
start = "build/flow/results/asap7/tss/$start/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_1_10_sdff0"]
reason = "release 2.1 changes only wires and vias of release 2.0: every cell keeps its master and place, fill included; the spare flip-flop spare_1_10_sdff0 becomes the host error flag, clocked from the core_clk leaf net beside it, and is the one new sink of the clock tree"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
