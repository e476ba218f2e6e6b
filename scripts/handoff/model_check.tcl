# Port slacks of the block's Liberty models in a one-cell wrapper over the grid, by check and
# transition (sta; HANDOFF_CORNER, HANDOFF_MODEL_EARLY, HANDOFF_MODEL_LATE, HANDOFF_SDC,
# HANDOFF_NETLIST, HANDOFF_FLAT for the reference arrivals, HANDOFF_DRIVERS, HANDOFF_LOADS, HANDOFF_OUT)
source [file join [file dirname [info script]] handoff.tcl]
source [file join [file dirname [info script]] port_table.tcl]
set corner [handoff_env HANDOFF_CORNER]
set flat [handoff_env HANDOFF_FLAT]
set out [handoff_env HANDOFF_OUT]
set early [handoff_env HANDOFF_MODEL_EARLY]
set late [handoff_env HANDOFF_MODEL_LATE]
file mkdir [file dirname $out]

# wrapper with the block as one cell, ports as in the final netlist
set file [open [handoff_env HANDOFF_NETLIST]]
set declarations {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations]} {
        break
    }
}
close $file
set names [lmap declaration $declarations { lindex $declaration 2 }]
set wrapper [open $out.wrapper.v w]
puts $wrapper "module tss_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction [expr {$range eq {} ? {} : "$range "}]$name;"
}
puts $wrapper "  tss u_tss ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

suppress_msg 1212
foreach library [handoff_liberty $corner] { read_liberty $library }
# One model serves both analyses. A pair is read as the late model for max and the early one
# for min, which is how the top reads it.
if {[file normalize $early] eq [file normalize $late]} {
    read_liberty $late
} else {
    read_liberty -max $late
    read_liberty -min $early
}
read_verilog $out.wrapper.v
link_design tss_wrapper

# clock arrival at each reference register in the flat session
set arrival {}
set file [open $flat.references.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] clock pin late early
    dict set arrival $pin [list $late $early]
}
close $file

# Constraints of the wrapper: the stand-alone SDC's clocks, drivers, loads, case analysis and port
# budgets. A budget's reference register lies inside the model, so its clock arrival in the flat
# session is added to each input delay and taken off each output delay. Derates are left out,
# because the block's own OCV belongs inside the model's arcs, and exceptions name inner pins.
set kept {set_units create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_driving_cell set_load set_operating_conditions set_input_delay set_output_delay}
set file [open [handoff_env HANDOFF_SDC]]
set constraints [open $out.wrapper.sdc w]
set command ""
while {[gets $file line] >= 0} {
    append command $line \n
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string match #* $text]} continue
    set name [lindex [regexp -inline {^\S+} $text] 0]
    if {$name ni $kept} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $text -> verb direction delay middle pin rest]} {
        lassign [dict get $arrival $pin] late early
        set latency [expr {[string match *-max* $middle] ? $late : $early}]
        set delay [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
        set text [format "%s %.2f %s%s" $verb $delay $middle $rest]
    }
    puts $constraints $text
}
close $file
close $constraints
read_sdc $out.wrapper.sdc

# clock pins at the SDC's driver, then the slack at each port over the grid
# OpenSTA 3.1.0 crashes on an arrival property read before the first full update, so one is
# forced here.
worst_slack -max
set rows {}
foreach port [handoff_clock_ports] {
    set pin [get_pins u_tss/$port]
    set values [list $port]
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall slew_max_rise slew_max_fall} {
        lappend values [format %.3f [get_property $pin $property]]
    }
    lappend rows $values
}
handoff_write_rows $out.clocks.tsv {port arrival_early_rise_ps arrival_late_rise_ps arrival_early_fall_ps
    arrival_late_fall_ps slew_rise_ps slew_fall_ps} $rows

set count [handoff_port_slacks $out.tsv u_tss]
puts "HANDOFF model_check $corner: $count port rows over [llength [handoff_grid]] grid points in $out.tsv"
