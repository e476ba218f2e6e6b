# Symi-TSS block tss on ASAP7, OpenROAD-flow-scripts design configuration
export TSS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FAKERAM := fakeram_256x128

export PLATFORM = asap7
export DESIGN_NAME = tss
export DESIGN_NICKNAME = tss
export WORK_HOME ?= $(TSS_ROOT)/build/flow
export FLOW_VARIANT ?= base

# Synthesis
TSS_RTL ?= $(sort $(wildcard $(TSS_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(TSS_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TSS_ROOT)/flow/constraints/tss.sdc
export TSS_CONSTRAINTS = $(TSS_ROOT)/flow/constraints
export TSS_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/$(FAKERAM).lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(FAKERAM).lib

# The platform sets its own list after reading this file, so we override it. DFFHQx4 has
# no scan twin; every flop must be a DFFHQN that the scan swap turns into an SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*

# Timing corners for repair; the SRAM has a typical view only, so it joins both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Floorplan
# The outline is fixed from the scan-swapped floorplan of run flow_r2 (runs/flow_r4.rst):
# 31,648 um2 of cells and SRAMs after the scan swap filled the first outline (57,218 um2, from
# synthesis before the swap) to 55.3%. A core of 198.018 x 297.0 um (3,667 sites by 1,100 rows,
# height to width 1.5, 58,811 um2) brings that to 53.8%, 1.08 um inside the die.
# check_floorplan holds later syntheses to within a point of 54%.
export TSS_UTILIZATION = 54
export TSS_ASPECT = 1.5
export DIE_AREA = 0 0 200.178 299.16
export CORE_AREA = 1.08 1.08 199.098 298.08
export IO_CONSTRAINTS = $(TSS_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(TSS_ROOT)/flow/scripts/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(TSS_ROOT)/flow/scripts/scan_swap.tcl
export TAPCELL_TCL = $(TSS_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(TSS_ROOT)/flow/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TSS_ROOT)/flow/scripts/global_place_post.tcl
export POST_RESIZE_TCL = $(TSS_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TSS_ROOT)/flow/scripts/supply_connect.tcl
export TSS_SCAN_CHAINS = 24
export TSS_SCAN_MAX_LENGTH = 800
export TSS_SCAN_IN_BUFFER = BUFx2_ASAP7_75t_R

# Spare clusters on a brick grid of 34 x 17 um: every site of the standard-cell area lies within
# 24.0 um (Manhattan) of a spare of each type, against the 25 um that the floorplan asks for
# (runs/spare_cells.rst)
export TSS_SPARE_PITCH = 34 17
export TSS_SPARE_REACH = 25
export TSS_SPARE_VT = L

# CI's variant (make flow-check) ends at global placement, and its checks judge no timing or
# congestion. Timing-driven and routability-driven modes are off, since they take most of the
# stage's time, and the synthesis buffers then stay in (the buffer removal comes with timing mode).
ifeq ($(FLOW_VARIANT),ci)
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
endif

# Routing: signals on M2 to M7, M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
