# Symi-TSS block tss on ASAP7: clock tree, routing and finishing on top of the placement settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Scan ports, as the placed database was built
export TSS_SCAN_CHAINS = 24
export VERILOG_TOP_PARAMS = SCAN_CHAINS 24

# Clock tree
# The tree is built on M5 clock wires with the SRAM clock gates held off it. A session of its own
# then gives each SRAM a branch from the tree through its gate and a buffer (sram_clock.tcl),
# re-orders the scan links by clock arrival (scan_order.tcl), reads the SDC again over the built
# tree and repairs, so the stock repair after the tree is off. The ICG clock pins
# form the builder's macro tree: clusters of at most 8 within 40 um keep its wires short.
export PRE_CTS_TCL = $(TSS_ROOT)/flow/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TSS_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export TSS_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
# A longer SRAM branch gets a repeater halfway. At 60 um (run r30c) every branch took one, and the
# feed choice then left two SRAM pins 25.6 and 15.1 ps after the register mean, one at 341.6 ps.
export TSS_SRAM_CLOCK_MAX_WIRE = 120
export TSS_SRAM_CLOCK_REPEATER_DELAY = 20
export TSS_SKEW_TRIM_BUFFER = BUFx2_ASAP7_75t_SL
export TSS_SKEW_WINDOW ?= 30
# A tree net that takes the loads of a delay buffer taken out by the skew trim stays under this at
# its loads on the placement estimate. Routed, release 2.0's tree nets read up to 1.32 times their
# estimate (clknet_leaf_9_core_clk 65.7 to 86.7 ps), and the routed-database ECO splits a net over
# 110 ps.
export TSS_PULL_IN_SLEW_TARGET = 80
# Scan links may capture this much later than they launch (fast corner) where that keeps them
# short (scan_order.tcl). On release 2.1's built tree, before skew trim and repair, links between
# two leaf nets had a median hold slack at FF of 7 to 10 ps with up to 5 ps of such lateness, and
# -1 ps with 5 to 10 ps (runs/cts_gates_scan.rst).
export TSS_SCAN_ORDER_WINDOW = 5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(TSS_CLOCK_BUFFER) \
	-root_buf $(TSS_CLOCK_BUFFER) -apply_ndr none -balance_levels \
	-macro_clustering_size 8 -macro_clustering_max_diameter 40
export TSS_SKEW_SCHEDULE = $(TSS_ROOT)/flow/skew_schedule.tsv

# Repair margins
# Routed parasitics read 45 ps worse on setup and up to 50 ps worse on slew than the estimates
# that repair works from (backend_r4 against its sign-off run), so repair keeps margins.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Scan links read within 10.7 ps of their extracted hold at FF on release 2.1 (99 in 100), so
# they are repaired to less than HOLD_SLACK_MARGIN, which stays for functional endpoints. Global
# route and the ECO repair what is left on better parasitics.
export TSS_SCAN_LINK_HOLD_MARGIN = 10
# Hold endpoints up to this much short of their margin try a slower Vt before a buffer. On
# release 2.1's tree, 302 swaps (244 of them launch flip-flops, LVT to RVT) left 3 of 443
# functional endpoints under 25 ps, at unchanged setup.
export TSS_HOLD_VT_NEED = 20
# Power recovery after the tree moves a cell to a slower Vt where every path through it keeps
# SETUP_SLACK_MARGIN and this much more, for the other swaps on the same path.
export TSS_RECOVER_VT_SHARE = 60

# Global route
# Signal nets on M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER above); M8 and M9 carry only
# the grid. Clock nets stay on M5 and above, where the tree was sized (M5 wires, 19 ohm/um).
export MIN_CLK_ROUTING_LAYER = M5
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed route and antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Routed-database ECO
# Small margins keep the ECO to a few cells. The new route moves slack by a few ps, and
# release_r8 met setup by only 7.6 ps at SS.
export TSS_ECO_SETUP_MARGIN = 15
export TSS_ECO_HOLD_MARGIN = 8
export TSS_ECO_SLEW_MARGIN = 5
export TSS_ECO_CAP_MARGIN = 5
# Scan inputs get a hold margin of their own, since their input delay's reference register is
# chosen anew in each timing session (eco_procs.tcl); release20 run 1 missed by 1.5 ps there.
export TSS_ECO_SCAN_HOLD_MARGIN = 25
export TSS_ECO_SCAN_HOLD_CELL = HB1xp67_ASAP7_75t_R
# Tree nets whose loads see more than this are split; the limit is 125 ps, and the flow's
# extraction read release20's worst tree pin within 0.2 ps of the sign-off's.
export TSS_ECO_CLOCK_SLEW_TARGET = 110
# The same split after the tree, on the placement estimate, before the tree repair
export TSS_CTS_CLOCK_SLEW_TARGET = 100
# Liberty's 320 ps less 10: the new route of release_r8_eco put one 72-load net 3.7 ps over.
export TSS_ECO_SLEW_TARGET = 310

# Finishing
# Static IR drop is judged by the sign-off tool from the block's M9 pins, so the final report
# leaves it out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
