# Skew trim over the built tree (sourced by cts_repair.tcl after sram_clock.tcl)
# The tree builder balances gated against free branches coarsely, so leaf groups that arrive
# early get delay buffers ahead of their driver until every group's mean lies within
# TSS_SKEW_WINDOW of the reference. The reference is a high percentile of the group means, so
# that a few late groups do not pull the whole tree later. Arrivals are at the slow corner.

set trim_buffer $::env(TSS_SKEW_TRIM_BUFFER)
set trim_window $::env(TSS_SKEW_WINDOW)

# register clock pins grouped by the net that drives them, with the group's mean arrival
proc leaf_groups {clock} {
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict incr counts $net
        if {![dict exists $sums $net]} { dict set sums $net 0.0 }
        dict set sums $net [expr {[dict get $sums $net] + [get_property $pin arrival_max_rise]}]
    }
    set groups {}
    dict for {net sum} $sums {
        lappend groups [list $net [expr {$sum / [dict get $counts $net]}] [dict get $counts $net]]
    }
    return $groups
}

proc group_reference {groups} {
    set means [lsort -real [lmap group $groups { lindex $group 1 }]]
    return [lindex $means [expr {int(0.98 * ([llength $means] - 1))}]]
}

# driver input pin of a net, where the delay goes
proc driver_input {net_name} {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} { return $pin }
    }
    return ""
}

# Late branches
# The builder pads its trees with delay buffers to balance the clock-gate tree against the
# register tree, and the padding overshoots: gated groups behind five or six of them came up to
# 100 ps after the earliest groups, and the trim below then lifted every other group towards
# them. A delay buffer is taken out where every group below it stays above the early floor
# (a low percentile of the group means) without it. Buffers nearest the root go first, and
# those below a removed one wait for the next round.
proc group_floor {groups} {
    set means [lsort -real [lmap group $groups { lindex $group 1 }]]
    return [lindex $means [expr {int(0.05 * ([llength $means] - 1))}]]
}

proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# A buffer taken out hands its loads to its input net; the record allows it to be put back.
proc remove_clock_buffer {block name} {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        $iterm connect $in_net
    }
    set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$in_net getName] [$out_net getName] $loads]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $record
}

proc restore_clock_buffer {block record} {
    lassign $record name master location orient in_net out_net loads
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $out_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $in_net]
    [$inst findITerm Y] connect $net
    foreach load $loads {
        set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
        $iterm disconnect
        $iterm connect $net
    }
}

# worst transition at the loads of a net
proc load_transition {net_name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A net that takes the loads of a buffer taken out must stay under TSS_PULL_IN_SLEW_TARGET at its
# loads, or the buffer goes back. In release 2.0, delaybuf_10_core_clk was taken out and its
# eight leaf buffers joined delaynet_11_core_clk, which then drove eleven loads up to 115 um away:
# the split after the tree left eight of them at 104.7 ps, and the routed-database ECO split it
# again at 132.8 ps.
set block [ord::get_db_block]
set pulled_count 0
set kept {}
foreach clock {core_clk mac_clk} {
    for {set round 0} {$round < 6} {incr round} {
        set groups [leaf_groups $clock]
        set floor [group_floor $groups]

        # lowest group mean below each delay buffer, and the delay buffers above it
        set lowest [dict create]
        set above [dict create]
        foreach group $groups {
            lassign $group net mean
            set path {}
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            while {[llength $driver] == 1} {
                set cell [get_cells -of_objects $driver]
                set input [driver_input [get_full_name [get_nets -of_objects $driver]]]
                if {[string match delaybuf_* [get_full_name $cell]]} {
                    lappend path [list [get_full_name $cell] $driver $input]
                }
                if {$input eq ""} break
                set driver [clock_driver $input]
            }
            for {set index 0} {$index < [llength $path]} {incr index} {
                lassign [lindex $path $index] name output input
                dict set above $name [lmap step [lrange $path [expr {$index + 1}] end] { lindex $step 0 }]
                if {![dict exists $lowest $name] || $mean < [lindex [dict get $lowest $name] 0]} {
                    dict set lowest $name [list $mean $output $input]
                }
            }
        }

        set order [lsort -integer -index 1 [lmap name [dict keys $lowest] {
            list $name [llength [dict get $above $name]]
        }]]
        set removed {}
        foreach entry $order {
            set name [lindex $entry 0]
            set skip 0
            foreach upper [dict get $above $name] {
                if {$upper in $removed} { set skip 1 }
            }
            if {$skip || $name in $kept} continue
            lassign [dict get $lowest $name] mean output input
            set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
            if {$mean - $delay < $floor} continue
            lappend removed $name
        }
        utl::info FLW 962 [format "%s pull-in round %d: floor %.1f ps, %d delay buffers, %d taken out" \
            $clock $round $floor [dict size $lowest] [llength $removed]]
        if {![llength $removed]} break
        set records [lmap name $removed { remove_clock_buffer $block $name }]
        estimate_parasitics -placement
        set restored 0
        foreach net_name [lsort -unique [lmap record $records { lindex $record 4 }]] {
            set transition [load_transition $net_name]
            if {$transition <= $::env(TSS_PULL_IN_SLEW_TARGET)} continue
            foreach record [lsearch -all -inline -index 4 $records $net_name] {
                restore_clock_buffer $block $record
                lappend kept [lindex $record 0]
                incr restored
                utl::info FLW 964 [format "%s put back: %s would see %.1f ps at its loads" \
                    [lindex $record 0] $net_name $transition]
            }
        }
        if {$restored} { estimate_parasitics -placement }
        incr pulled_count [expr {[llength $removed] - $restored}]
    }
}
utl::info FLW 963 "$pulled_count builder delay buffers taken out"

set trim_count 0
foreach clock {core_clk mac_clk} {
    for {set round 0} {$round < 4} {incr round} {
        set groups [leaf_groups $clock]
        set reference [group_reference $groups]
        set early {}
        set spread_low $reference
        set spread_high 0.0
        foreach group $groups {
            lassign $group net mean count
            if {$mean < $spread_low} { set spread_low $mean }
            if {$mean > $spread_high} { set spread_high $mean }
            if {$mean < $reference - $trim_window} { lappend early $net }
        }
        utl::info FLW 960 [format "%s round %d: %d leaf groups, means %.1f to %.1f ps, reference %.1f ps, %d early" \
            $clock $round [llength $groups] $spread_low $spread_high $reference [llength $early]]
        if {![llength $early]} break
        foreach net $early {
            set pin [driver_input $net]
            if {$pin eq ""} continue
            incr trim_count
            insert_buffer -buffer_cell $trim_buffer -load_pins $pin \
                -buffer_name skew_trim_$trim_count -net_name skew_trim_net_$trim_count
        }
        estimate_parasitics -placement
    }
}
utl::info FLW 961 "$trim_count skew trim buffers inserted"
