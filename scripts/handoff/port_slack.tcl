# Flat block at one load of the grid, held in its SPEF (spef_load.py), with every driver, and its
# clock ports at the SDC's driver (read_block.tcl, port_table.tcl; HANDOFF_LOADS, HANDOFF_OUT)
source [file join [file dirname [info script]] read_block.tcl]
source [file join [file dirname [info script]] port_table.tcl]
set out [handoff_env HANDOFF_OUT]
if {[llength [handoff_env HANDOFF_LOADS]] != 1} { error "one load a flat session, in its SPEF" }

# clock ports, before the grid changes the other ports
# OpenSTA 3.1.0 crashes on an arrival property read before the first full update, so one is
# forced here.
worst_slack -max
set rows {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set net [get_nets $port]
        set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
        set loads [lmap pin [get_pins -of_objects $net] { get_full_name $pin }]
        set worst_load_slew 0
        set worst_load ""
        foreach pin $loads {
            set slew [get_property [get_pins $pin] slew_max_rise]
            set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_fall])}]
            if {$slew > $worst_load_slew} { set worst_load_slew $slew; set worst_load $pin }
        }
        set sinks [all_registers -clock_pins -clock [get_name $clock]]
        set values [list [get_name $clock] $port [llength $sinks] [format %.3f $capacitance]]
        foreach property {slew_max_rise slew_max_fall} { lappend values [format %.3f [get_property $source $property]] }
        lappend values $worst_load [format %.3f $worst_load_slew]
        foreach edge {rise fall} {
            lappend values [format %.3f [tcl::mathfunc::min {*}[lmap pin $sinks { get_property $pin arrival_min_$edge }]]]
            lappend values [format %.3f [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_$edge }]]]
        }
        lappend rows $values
    }
}
handoff_write_rows $out.clocks.tsv {clock port sinks net_capacitance_ff slew_rise_ps slew_fall_ps worst_load
    worst_load_slew_ps sink_early_rise_ps sink_late_rise_ps sink_early_fall_ps sink_late_fall_ps} $rows

set count [handoff_port_slacks $out.tsv "" 0]
puts "HANDOFF port_slack $corner: $count port rows over [llength [handoff_grid]] grid points in $out.tsv"
