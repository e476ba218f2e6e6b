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
set flops {}
while {[gets $used line] >= 0} {
    lassign [split $line "\t"] inst master
    lappend outputs {*}[get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    if {[string match SDFH* $master]} { lappend flops $inst }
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

# hold of the two scan links that each used flip-flop made
foreach flop $flops {
    set next_si [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flop/QN]] -filter "direction == input && name == SI"]
    foreach corner {fast slow} {
        set into [get_property [lindex [find_timing_paths -to [get_pins $flop/SI] -corner $corner -path_delay min] 0] slack]
        foreach pin $next_si {
            set out [get_property [lindex [find_timing_paths -from [get_pins $flop/QN] -to $pin -corner $corner -path_delay min] 0] slack]
            utl::info FLW 992 [format "%s corner, hold of the scan links: into %s/SI %.1f ps, %s/QN into %s %.1f ps" \
                $corner $flop $into $flop [get_full_name $pin] $out]
        }
    }
}
