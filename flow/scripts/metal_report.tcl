# Timing through the spares that the metal-only ECO took into use, on the final report's parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TSS_FLOW_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set used [open $::env(RESULTS_DIR)/used_spares.tsv]
gets $used
set outputs {}
while {[gets $used line] >= 0} {
    set inst [lindex [split $line "\t"] 0]
    lappend outputs {*}[get_pins -of_objects [get_cells $inst] -filter "direction == output"]
}
close $used

set report $::env(REPORTS_DIR)/metal_timing.rpt
set file [open $report w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst ""
        foreach pin $outputs {
            set path [lindex [find_timing_paths -through $pin -corner $corner -path_delay $delay -sort_by_slack] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            puts $file [format "%-5s %-4s %8.1f ps  through %s" $corner $delay $slack [get_full_name $pin]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set design [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0] slack]
        utl::info FLW 991 [format "%s corner, %s: worst through the spares %.1f ps, design %.1f ps" $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $worst $design]
    }
}
close $file
report_checks -through [lindex $outputs 0] -corner slow -format full_clock_expanded >> $report
