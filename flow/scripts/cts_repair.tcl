# Repair over the built tree at both corners, in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TSS_TREE_DB) 3_place.sdc
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01

# constraints over the built tree
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TSS_FLOW_SDC)
estimate_parasitics -placement
# Leaf groups are trimmed first, so that the SRAM branches aim at the final register mean.
if {$::env(TSS_SKEW_WINDOW) > 0} {
    source $::env(TSS_ROOT)/flow/scripts/skew_trim.tcl
}
source $::env(TSS_ROOT)/flow/scripts/sram_clock.tcl

# RC-bound tree nets are split here, before the timing repair, so that the repair sees the tree as
# it will be routed (release20 run 1: two core_clk delay-buffer nets reached 135.7 and 130.2 ps at
# their far loads after routing). The placement estimate reads shorter wires than the router
# lays, so the target here is under the ECO's. The copies are legalized with the repair's cells.
source $::env(TSS_ROOT)/flow/scripts/eco_procs.tcl
utl::info FLW 978 "[tss_split_clock_nets $::env(TSS_CTS_CLOCK_SLEW_TARGET)] clock nets split"
estimate_parasitics -placement

# scan links in the order of the tree's arrivals
source $::env(TSS_ROOT)/flow/scripts/scan_order.tcl

# The port budgets count from the mean register arrival, which the branches above moved.
read_sdc $::env(TSS_FLOW_SDC)
estimate_parasitics -placement

# Worst setup and hold slack at each corner, for the log
proc report_corners {when} {
    foreach corner {slow fast} {
        # A path end lives only until the next search, so each slack is read at once.
        set setup [get_property [lindex [find_timing_paths -corner $corner -sort_by_slack -group_path_count 1] 0] slack]
        set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
        utl::info FLW 944 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $when $corner $setup $hold]
    }
}
report_corners "before repair"

# repair at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup

# Power recovery by a slower Vt (eco_procs.tcl), ahead of the hold repair, since the slower
# paths need less hold delay and setup is repaired again after the swaps
# repair_timing -recover_power was tried here (trial r2) and left 587 nets over the slew limit,
# whose repair took 952 buffers, more area than it had taken back.
tss_recover_vt $::env(SETUP_SLACK_MARGIN) $::env(TSS_RECOVER_VT_SHARE)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
tss_cell_figures "after Vt recovery"

# Hold is repaired with the platform's delay cells too, which its dont-use list bars. Scan links
# between leaf groups need more hold than one buffer gives, and a delay cell does it in one.
# Two passes each, since a pass visits each endpoint once.
unset_dont_use [get_lib_cells */HB*]

# Functional endpoints first, at the flow's margin. The scan flops' CLK to SI checks are off for
# these passes alone, since scan links get a smaller margin of their own: their hold here read
# within 10.7 ps of the extracted figure for 99% of them on release 2.1, against 24 ps at
# D pins and 33 ps at SRAM inputs.
# Endpoints a little short of the margin first get a slower Vt on their shortest path
# (eco_procs.tcl), which costs no area.
set scan_flops [get_lib_cells */SDFH*]
set_disable_timing -from CLK -to SI $scan_flops
tss_hold_vt_swap $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(TSS_HOLD_VT_NEED)
repair_timing_helper -hold
repair_timing_helper -hold
unset_disable_timing -from CLK -to SI $scan_flops

# scan links
tss_hold_vt_swap $::env(TSS_SCAN_LINK_HOLD_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(TSS_HOLD_VT_NEED)
repair_timing_helper -hold -hold_margin $::env(TSS_SCAN_LINK_HOLD_MARGIN)
repair_timing_helper -hold -hold_margin $::env(TSS_SCAN_LINK_HOLD_MARGIN)

# scan inputs: a hold margin of their own (eco_procs.tcl), as the ECO gives them again on the
# routed database
tss_scan_hold $::env(TSS_ECO_SCAN_HOLD_MARGIN) $::env(TSS_ECO_SCAN_HOLD_CELL)
set_dont_use [get_lib_cells */HB*]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners "after repair"
report_tns -digits 1
source $::env(TSS_ROOT)/flow/scripts/cts_report.tcl

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
