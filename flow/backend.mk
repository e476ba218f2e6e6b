# Symi-TSS block tss on ASAP7: clock tree, routing and finishing on top of the placement settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Scan ports, as the placed database was built
export TSS_SCAN_CHAINS = 24
export VERILOG_TOP_PARAMS = SCAN_CHAINS 24

# Clock tree
# The hooks build the tree on M5 clock wires, hang the SRAM clock pins on the register tree and
# repair with the SDC read again over the built tree, so the stock repair after the tree is off.
export PRE_CTS_TCL = $(TSS_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(TSS_ROOT)/flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TSS_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(TSS_CLOCK_BUFFER) \
	-root_buf $(TSS_CLOCK_BUFFER) -apply_ndr none
export TSS_SKEW_SCHEDULE = $(TSS_ROOT)/flow/skew_schedule.tsv

# Global route
# Signal nets on M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER above); M8 and M9 carry only
# the grid. Clock nets stay on M4 and above, as the tree was sized for M5 wires.
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed route and antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
# Static IR drop is judged by the sign-off tool from the block's M9 pins, so the final report
# leaves it out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
