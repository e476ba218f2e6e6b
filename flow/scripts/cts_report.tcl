# Tree stage figures for the log (sourced by cts_repair.tcl after the repair)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Hold buffers by class
# Each buffer that the hold repair added (hold<N>) takes the class of the endpoints that its chain
# of hold buffers feeds: a scan input (SI), an SRAM input, an output port, or a flop's functional
# input, which counts as a port path when the chain starts on an input port's net.
proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc hold_endpoints {inst} {
    set found {}
    set pins {}
    set insts [list $inst]
    while {[llength $insts]} {
        set current [lindex $insts end]
        set insts [lrange $insts 0 end-1]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] { lappend found port }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_hold_buffer $load]} {
                    lappend insts $load
                    continue
                }
                lappend pins "[$load getName]/$pin"
                if {[[$load getMaster] isBlock]} {
                    lappend found sram
                } elseif {[string match SDFH* [[$load getMaster] getName]]} {
                    lappend found [expr {$pin eq "SI" ? "scan" : "data"}]
                } else {
                    lappend found logic
                }
            }
        }
    }
    return [list [lsort -unique $found] $pins]
}

# an input port's net, directly or behind its input buffer
proc from_input_port {net} {
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc chain_head {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_hold_buffer $driver]} { return $inst }
        set inst $driver
    }
}

set hold_classes {scan {SI of a scan flop} data {functional input} sram {SRAM input} port {port path} \
    logic {logic input} mixed {several classes}}
set hold_count [dict create]
set hold_area [dict create]
set hold_pins [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    lassign [hold_endpoints $inst] endpoints pins
    if {[llength $endpoints] > 1} {
        set class mixed
    } else {
        set class [lindex $endpoints 0]
    }
    if {$class in {data logic} && [from_input_port [[[chain_head $inst] findITerm A] getNet]]} { set class port }
    set master [$inst getMaster]
    dict incr hold_count $class
    foreach pin $pins { dict set hold_pins $class $pin 1 }
    if {![dict exists $hold_area $class]} { dict set hold_area $class 0.0 }
    dict set hold_area $class [expr {[dict get $hold_area $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set total_count 0
set total_area 0.0
foreach {class label} $hold_classes {
    if {![dict exists $hold_count $class]} continue
    utl::info FLW 1011 [format "hold buffers, %s: %d, %.1f um2, %d endpoints" $label [dict get $hold_count $class] \
        [dict get $hold_area $class] [dict size [dict get $hold_pins $class]]]
    incr total_count [dict get $hold_count $class]
    set total_area [expr {$total_area + [dict get $hold_area $class]}]
}
utl::info FLW 1012 [format "hold buffers in all: %d, %.1f um2" $total_count $total_area]
