# Tree stage figures for the log (sourced by cts_repair.tcl after the repair)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SRAM clock branches at the slow corner
# Each pin against the mean of the register clock pins, the transition at the gate's input and
# output and at the pin, and the setup slack of the gate's enable, whose check is at the gate's
# CLK, ahead of the pin by the gate and the branch buffer.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set register_mean [expr {$sum / $count}]
utl::info FLW 1013 [format "core_clk register mean %.1f ps at the slow corner" $register_mean]
set enable_paths {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set buffer [net_driver [[$inst findITerm clk] getNet]]
    set gate [expr {$buffer eq "" ? "" : [net_driver [[$buffer findITerm A] getNet]]}]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 1014 "[$inst getName]/clk is not behind a branch buffer and a clock gate"
    }
    set clk [get_pins [$inst getName]/clk]
    set gate_name [$gate getName]
    set arrival [get_property $clk arrival_max_rise]
    utl::info FLW 1015 [format "%s clk at %.1f ps (%+.1f ps from the mean), gate %s CLK %.1f ps, transitions gate in %.1f ps, out %.1f ps, pin %.1f ps" \
        [$inst getName] $arrival [expr {$arrival - $register_mean}] $gate_name \
        [get_property [get_pins $gate_name/CLK] arrival_max_rise] [get_property [get_pins $gate_name/CLK] slew_max] \
        [get_property [get_pins $gate_name/GCLK] slew_max] [get_property $clk slew_max]]
    if {$arrival > 350.0} { utl::warn FLW 1016 "[$inst getName]/clk arrives over the 350 ps insertion cap" }
    lappend enable_paths $gate_name
}
foreach gate_name $enable_paths {
    set path [lindex [find_timing_paths -to [get_pins $gate_name/ENA] -corner slow -path_delay max] 0]
    if {$path eq ""} { utl::error FLW 1017 "$gate_name/ENA has no setup check" }
    utl::info FLW 1018 [format "%s/ENA setup slack %.1f ps at the slow corner, from %s" $gate_name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Tree nets over the pull-in target at their loads, which routed could pass the ECO's split target
set over 0
set worst_net ""
set worst_transition 0.0
foreach net [tss_tree_nets] {
    set transition 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set transition [expr {max($transition, [get_property $pin slew_max])}]
    }
    if {$transition > $worst_transition} {
        set worst_transition $transition
        set worst_net [get_full_name $net]
    }
    if {$transition > $::env(TSS_PULL_IN_SLEW_TARGET)} {
        incr over
        utl::warn FLW 1019 [format "%s: %.1f ps at its loads on the estimate" [get_full_name $net] $transition]
    }
}
utl::info FLW 1019 [format "%d tree nets over %s ps at their loads; worst %s, %.1f ps" \
    $over $::env(TSS_PULL_IN_SLEW_TARGET) $worst_net $worst_transition]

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
