# Port slacks and transitions over the grid of drivers and loads that the top may present

# Points of the grid (HANDOFF_DRIVERS, HANDOFF_LOADS in fF), one {driver load} pair each
proc handoff_grid {} {
    set points {}
    foreach driver [handoff_env HANDOFF_DRIVERS] {
        foreach load [handoff_env HANDOFF_LOADS] {
            if {![string is double -strict $load] || $load <= 0} { error "bad load $load in HANDOFF_LOADS" }
            if {[llength [get_lib_cells */$driver]] == 0} { error "no library cell $driver in HANDOFF_DRIVERS" }
            lappend points [list $driver $load]
        }
    }
    return $points
}

# Clock ports keep the SDC's driver and load, since the block is signed off with them.
proc handoff_clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
    }
    return [lsort -unique $ports]
}

proc handoff_grid_point {driver load} {
    set clocks [handoff_clock_ports]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clocks} { lappend inputs [get_full_name $port] }
    }
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 [get_ports $inputs]
    set_load -pin_load $load [get_ports [concat $inputs $outputs]]
    # OpenSTA 3.1.0 can keep a port's delays from before a set_load, so every delay is made again.
    sta::delays_invalid
}

proc handoff_number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "-"}
}

# Slack of every port by check and by the data's transition, and the data's transition at the
# input pin: the port itself, or the pin of instance when one is named
proc handoff_port_rows {driver load {instance ""}} {
    set rows {}
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$direction ni {input output}} continue
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [handoff_number [get_property $object $property]]
        }
        set target [expr {$instance eq "" ? $object : [get_pins $instance/$port]}]
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend values [expr {$direction eq "input" ? [handoff_number [get_property $target $property]] : "-"}]
        }
        lappend rows [list $driver $load $port $direction {*}$values]
    }
    return $rows
}

# Every point of the grid. A flat session whose SPEF already holds the load (spef_load.py) names
# the load that set_load gives the ports instead.
proc handoff_port_slacks {path {instance ""} {port_load ""}} {
    set rows {}
    foreach point [handoff_grid] {
        lassign $point driver load
        handoff_grid_point $driver [expr {$port_load eq "" ? $load : $port_load}]
        lappend rows {*}[handoff_port_rows $driver $load $instance]
    }
    handoff_write_rows $path {driver load_ff port direction setup_rise_ps setup_fall_ps hold_rise_ps hold_fall_ps
        slew_setup_rise_ps slew_setup_fall_ps slew_hold_rise_ps slew_hold_fall_ps} $rows
    return [llength $rows]
}
