# Placed timing by clock at the slow corner, hold at both corners, size and Vt mix
# Run in openroad with the flow's environment (make flow-report); TSS_CHECK_DB names the database.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSS_CHECK_DB)
read_sdc $::env(TSS_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORTS_DIR)/place_summary.txt w]
foreach clock {core_clk mac_clk ring_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set violators [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow]
    set total 0.0
    foreach path $violators { set total [expr {$total + [get_property $path slack]}] }
    puts $out [format "setup %-9s WNS %8s ps  TNS %10.1f ps  violating endpoints %d" $clock $worst $total [llength $violators]]
}
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -corner $corner]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $out [format "hold  %-9s WNS %8s ps" $corner $worst]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set area 0.0
set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr vt $flavour }
}
set core [$block getCoreArea]
puts $out [format "placed cells %d  cell area %.0f um2  core %.1f x %.1f um" $cells $area \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts $out [format "Vt mix LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
    [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] [expr {100.0 * [dict get $vt SL] / $cells}]]
close $out
puts [read [open $::env(REPORTS_DIR)/place_summary.txt]]

foreach clock {core_clk mac_clk ring_clk} {
    report_checks -path_group $clock -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
