# Hold paths into the SRAM inputs and the hold buffers on them, at one corner
# (openroad; HOLD_DB, HOLD_CORNER slow or fast, optional HOLD_SPEF, HOLD_OUT folder)
set ::env(OWN_DIR) $::env(HOLD_OUT)
source [file join [file dirname [info script]] own own.tcl]
set corner $::env(HOLD_CORNER)
set out_dir $::env(HOLD_OUT)

own_read_corner sram_hold $corner
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
own_read_sdc flow/constraints/tss_func.sdc
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    source [file join [own_platform] setRC.tcl]
    set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
    estimate_parasitics -placement
}

proc is_hold_buffer {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc early_arrival {name} {
    set pin [get_pins $name]
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Class of a load pin that a hold buffer serves
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return sram }
    if {[string match SDFH* [$master getName]]} {
        return [dict get {D functional_d SI scan_in SE scan_enable CLK clock} $pin]
    }
    if {[string match ICG* [$master getName]]} { return clock_gate }
    return logic
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Endpoint classes that a hold buffer feeds, through any buffers after it
proc buffer_classes {inst} {
    set classes {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
    if {[llength [$net getBTerms]]} { lappend classes port }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_buffer [$iterm getInst]]} {
            lappend classes {*}[buffer_classes [$iterm getInst]]
        } else {
            lappend classes [load_class $iterm]
        }
    }
    return [lsort -unique $classes]
}

# hold buffers by the endpoints that they serve
set by_class [dict create]
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr buffers
    set key [join [buffer_classes $inst] +]
    dict update by_class $key entry {
        if {![info exists entry]} { set entry {0 0.0} }
        lset entry 0 [expr {[lindex $entry 0] + 1}]
        lset entry 1 [expr {[lindex $entry 1] + [area $inst]}]
    }
}
set file [open $out_dir/hold_buffer_classes.tsv w]
puts $file "classes\tbuffers\tarea_um2"
dict for {key entry} $by_class {
    puts $file [format "%s\t%d\t%.2f" $key {*}$entry]
}
close $file

# SRAM input pins: the hold buffers ahead of each, the launch driver, and the hold path
set file [open $out_dir/sram_hold_$corner.tsv w]
puts $file [join {pin hold_buffers hold_area_um2 buffer_chain launch_driver launch_clock_ps capture_clock_ps \
    data_arrival_ps driver_arrival_ps required_ps slack_ps slack_without_buffers_ps} "\t"]
set seen [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set chain {}
        set chain_area 0.0
        set driver [driver_iterm $net]
        set hold_count 0
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set buffer [$driver getInst]
            lappend chain [$buffer getName]:[[$buffer getMaster] getName]
            if {[is_hold_buffer $buffer]} {
                incr hold_count
                if {![dict exists $seen [$buffer getName]]} {
                    dict set seen [$buffer getName] 1
                    set chain_area [expr {$chain_area + [area $buffer]}]
                }
            }
            set input [$buffer findITerm A]
            set driver [driver_iterm [$input getNet]]
        }
        set name [iterm_name $iterm]
        set paths [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1]
        if {![llength $paths] || $driver eq ""} {
            puts $file [join [list $name $hold_count $chain_area [join $chain ,] - - - - - - - -] "\t"]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set launch_clock [get_property $start arrival_min_rise]
        set capture_clock [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        set data [early_arrival $name]
        set driver_arrival [early_arrival [iterm_name $driver]]
        set required [expr {$data - $slack}]
        set without [expr {$slack - ($data - $driver_arrival)}]
        puts $file [join [list $name $hold_count [format %.3f $chain_area] [join $chain ,] \
            [iterm_name $driver] [format %.1f $launch_clock] [format %.1f $capture_clock] \
            [format %.1f $data] [format %.1f $driver_arrival] [format %.1f $required] \
            [format %.1f $slack] [format %.1f $without]] "\t"]
    }
}
close $file
utl::info FLW 990 "$buffers hold buffers classified, [dict size $seen] on SRAM inputs"
