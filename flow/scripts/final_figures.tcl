# Stage figures at one corner: slack by clock, SRAM paths, credit loop, clock arrivals
# (openroad; TSS_FIGURES_DB, TSS_FIGURES_CORNER slow or fast, TSS_FIGURES_OUT)
source [file join [file dirname [info script]] .. .. scripts own own.tcl]
set corner $::env(TSS_FIGURES_CORNER)
set database $::env(TSS_FIGURES_DB)
set name figures_$corner
own_read_corner $name $corner
read_db $database
set ::clock_tree_built 1
own_read_sdc flow/constraints/tss_func.sdc
set parasitics [own_parasitics $name $database $corner]
# Before routing, clock wires are estimated on M5 as the tree was built.
if {$parasitics eq "estimated"} {
    set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
    estimate_parasitics -placement
}

set out [open $::env(TSS_FIGURES_OUT) w]
puts $out "database $database, corner $corner, parasitics $parasitics, mode func"

# slack by clock
foreach clock {core_clk mac_clk ring_clk} {
    # A path end lives only until the next search, so each slack is read at once.
    set setup [get_property [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
    puts $out [format "%-9s setup %8.1f ps  hold %8.1f ps" $clock $setup $hold]
}
set violators [find_timing_paths -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach path $violators { set total [expr {$total + [get_property $path slack]}] }
puts $out [format "setup TNS %.1f ps over %d endpoints" $total [llength $violators]]
set violators [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach path $violators { set total [expr {$total + [get_property $path slack]}] }
puts $out [format "hold TNS %.1f ps over %d endpoints" $total [llength $violators]]

# paths of the skew schedule
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set context [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *ctx_store*]
proc worst {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return "none" }
    set path [lindex $paths 0]
    return [format "%.1f ps (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $out "context read and decide, setup: [worst -from $context]"
puts $out "credit loop, setup: [worst -to [get_pins -hierarchical u_picker*credit*/D]]"
puts $out "into the SRAMs, setup: [worst -to $srams]"
puts $out "into the SRAMs, hold: [worst -to $srams -path_delay min]"

# clock arrivals
foreach clock {core_clk mac_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] { lappend arrivals [get_property $pin arrival_max_rise] }
    set sorted [lsort -real $arrivals]
    puts $out [format "%-9s %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}
foreach pin [get_pins -of_objects $srams -filter "name == clk"] {
    puts $out [format "SRAM clock %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $out
puts [read [open $::env(TSS_FIGURES_OUT)]]
