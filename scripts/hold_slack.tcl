# Hold slack at every register and SRAM data pin, and each hold buffer's own delay, at one corner
# on the flow's constraints (openroad; HOLD_DB, HOLD_CORNER slow or fast, optional HOLD_SPEF,
# HOLD_OUT folder)
set ::env(OWN_DIR) $::env(HOLD_OUT)
set ::env(TSS_CONSTRAINTS) [file normalize flow/constraints]
source [file join [file dirname [info script]] own own.tcl]
set corner $::env(HOLD_CORNER)
set out_dir $::env(HOLD_OUT)

own_read_corner hold_slack $corner
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
own_read_sdc flow/constraints/tss.sdc
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    source [file join [own_platform] setRC.tcl]
    set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
    estimate_parasitics -placement
}

proc early_arrival {pin} {
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# endpoints
set file [open $out_dir/hold_endpoints_$corner.tsv w]
puts $file "pin\tkind\thold_slack_ps\tsetup_slack_ps"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
        set pins {D SI}
    } elseif {[[$inst getMaster] isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                lappend pins [[$iterm getMTerm] getName]
            }
        }
    } else continue
    foreach name $pins {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} continue
        set kind [expr {$name in {D SI} ? $name : "sram"}]
        puts $file [format "%s\t%s\t%.1f\t%.1f" [get_full_name $pin] $kind \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
}
close $file

# hold buffers: worst hold slack through the output and the buffer's own delay
set file [open $out_dir/hold_buffers_$corner.tsv w]
puts $file "buffer\tmaster\tinput_driver\thold_slack_ps\tdelay_ps"
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set driver_name [expr {[llength $driver] ? [get_full_name $driver] : "-"}]
    puts $file [format "%s\t%s\t%s\t%.1f\t%.1f" [$inst getName] [[$inst getMaster] getName] $driver_name \
        [get_property $output slack_min] [expr {[early_arrival $output] - [early_arrival $input]}]]
}
close $file
