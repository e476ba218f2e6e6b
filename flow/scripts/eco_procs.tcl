# Edits of the routed-database ECO (sourced by eco.tcl): clock-net splits for clock transition and
# hold delay on the scan inputs. Each edit works on the session's loaded parasitics.

# Location of an instance's centre, in database units
proc tss_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock trees below their root buffers whose driver is a buffer or an inverter
proc tss_tree_nets {} {
    set found {}
    set seen [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
            lappend nets {*}[get_nets -quiet [[$bterm getNet] getName]]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
            set reference [get_property [get_cells -of_objects $driver] ref_name]
            if {[regexp {^(BUF|INV)} $reference]} { lappend found $net }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set reference [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp {^(BUF|INV|ICG)} $reference]} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    return $found
}

# Clock-net split
# A tree net whose far loads see more than the target transition is RC-bound: its driver is already
# the tree's strongest buffer, and the transition grows along the wire. The loads are parted in two
# groups by place (two-means, seeded by the two loads furthest apart). The driver keeps the group
# nearer to it; a copy of the driver, on the same input net and placed at the other group's centre,
# takes the rest. Detailed placement later legalizes the copy.
proc tss_split_clock_nets {target} {
    set block [ord::get_db_block]
    set split 0
    foreach net [tss_tree_nets] {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] < 2} continue
        set worst 0.0
        foreach pin $loads {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $target} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set db_net [sta::sta_to_db_net $net]
        set terms {}
        foreach pin $loads {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lappend terms [list [sta::sta_to_db_pin $pin] {*}[tss_centre $inst]]
        }
        # seeds: the two loads furthest apart
        set far -1
        foreach a $terms {
            foreach b $terms {
                set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
                if {$d > $far} { set far $d; set seeds [list [lrange $a 1 2] [lrange $b 1 2]] }
            }
        }
        for {set round 0} {$round < 20} {incr round} {
            set groups {{} {}}
            foreach term $terms {
                lassign $term iterm x y
                set distances [lmap seed $seeds { expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])} }]
                set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
                lset groups $index [concat [lindex $groups $index] [list $term]]
            }
            if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
            set centres [lmap group $groups {
                set sx 0; set sy 0
                foreach term $group { incr sx [lindex $term 1]; incr sy [lindex $term 2] }
                list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            }]
            if {$centres eq $seeds} break
            set seeds $centres
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} continue
        lassign [tss_centre $driver_inst] dx dy
        set distances [lmap seed $seeds { expr {abs($dx - [lindex $seed 0]) + abs($dy - [lindex $seed 1])} }]
        set moved [expr {[lindex $distances 0] <= [lindex $distances 1] ? 1 : 0}]
        set master [$driver_inst getMaster]
        # A net split after the tree can be split again on the routed database, so names get a
        # number when the plain one is taken.
        set name "[$driver_inst getName]_split"
        set net_name "[$db_net getName]_split"
        for {set n 2} {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {incr n} {
            set name "[$driver_inst getName]_split$n"
            set net_name "[$db_net getName]_split$n"
        }
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block $net_name]
        if {$copy eq "NULL" || $copy_net eq "NULL"} {
            utl::error FLW 979 "could not create $name and $net_name to split [get_full_name $net]"
        }
        $copy_net setSigType CLOCK
        set input [lindex [lmap iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] 0]
        set output [lindex [lmap iterm [$driver_inst getITerms] {
            if {[$iterm isOutputSignal]} { set iterm } else continue
        }] 0]
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach term [lindex $groups $moved] {
            set iterm [lindex $term 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [lindex $seeds $moved] cx cy
        $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        utl::info FLW 975 [format "%s split (worst load transition %.1f ps): %d loads stay on %s, %d move to %s" \
            [get_full_name $net] $worst [llength [lindex $groups [expr {1 - $moved}]]] [$driver_inst getName] \
            [llength [lindex $groups $moved]] $name]
        incr split
    }
    return $split
}

# Hold on the scan inputs
# Each chain's first flip-flop takes scan_in through the input buffer alone, so these are the
# block's shortest hold paths. Their input delay is referred to the register whose clock arrives
# nearest the mean, and that register is chosen anew in each session from the corners it has
# loaded: release20's ECO session (both corners) and the sign-off's fast-corner session chose
# different registers, and a path at -0.7 ps in the one read -1.5 ps in the other. Paths from
# scan_in therefore get their own margin: delay cells go ahead of the endpoint until the fast
# corner's slack reaches it. The scan budget leaves these paths nanoseconds of setup slack.
proc tss_scan_hold {margin cell} {
    set block [ord::get_db_block]
    set next 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold(\d+)$} [$inst getName] -> index]} { set next [expr {max($next, $index + 1)}] }
    }
    set inserted 0
    for {set round 0} {$round < 6} {incr round} {
        set paths [find_timing_paths -from [get_ports scan_in*] -path_delay min -corner fast \
            -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
        if {![llength $paths]} break
        foreach path $paths {
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [tss_centre $inst] x y
            set dbu [$block getDbUnitsPerMicron]
            set name hold$next
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name "net_$name" \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            utl::info FLW 977 [format "%s: slack %.1f ps at the fast corner, %s (%s) added" [get_full_name $pin] $slack $name $cell]
            incr next
            incr inserted
        }
    }
    set left [find_timing_paths -from [get_ports scan_in*] -path_delay min -corner fast \
        -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
    utl::info FLW 976 "Inserted $inserted hold buffers on scan inputs, [llength $left] paths still under $margin ps"
    return $inserted
}

# Standard-cell area, SLVT share and standard-cell leakage at the slow corner, for the log
proc tss_cell_figures {when} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
        if {[$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_75t_SL [$master getName]]} { incr slvt }
    }
    # design_power lists internal, switching, leakage and total power of the whole design, then of
    # the sequential, combinational, clock, macro and pad groups
    set power [sta::design_power [sta::find_scene slow]]
    set leakage [expr {[lindex $power 2] - [lindex $power 18]}]
    utl::info FLW 946 [format "%s: %d standard cells, %.1f um2, SLVT %.1f%%, leakage %.1f uW at the slow corner" \
        $when $cells $area [expr {100.0 * $slvt / $cells}] [expr {$leakage * 1e6}]]
}

# Power recovery by a slower Vt
# Every cell whose outputs keep the margin and a share for the swap on every path through them, and
# whose output transition leaves room, moves to the next slower Vt, all in one batch, except the
# clock network's cells. Footprint and pins stay, so no cell moves. The caller repairs setup
# after it, which takes back the few swaps that a path with many of them cannot carry.
proc tss_recover_vt {margin share} {
    set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    tss_cell_figures "before Vt recovery"
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [$inst isDoNotTouch]} continue
        set target [string map $slower $master]
        if {[[ord::get_db] findMaster $target] eq "NULL"} continue
        set fits 1
        set outputs 0
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            incr outputs
            # The clock network keeps its cells: the tree was built and balanced with them, and its
            # pins carry the slack of the paths that they clock.
            if {[sta::is_clock $pin]} { set fits 0 }
            set slack [get_property $pin slack_max]
            if {$slack < $margin + $share || $slack > 1e6 || [get_property $pin slew_max] > 250.0} { set fits 0 }
        }
        if {$fits && $outputs} { lappend candidates [list [$inst getName] $target] }
    }
    foreach candidate $candidates {
        replace_cell {*}$candidate
    }
    utl::info FLW 949 "[llength $candidates] cells moved to a slower Vt with at least [expr {$margin + $share}] ps of setup slack"
    return [llength $candidates]
}

# Hold by a slower Vt
# A functional endpoint a few ps short of the hold margin gets the cells of its shortest path,
# from the launch flip-flop on, moved to the next slower Vt while every path through them keeps
# the setup margin and a share for the swap. A swap costs no area and an HB4xp67 at least
# 0.102 um2, so the buffer repair after it has fewer endpoints to mend.
proc tss_hold_vt_swap {hold_margin setup_margin need_limit} {
    set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

    # A path end lives only until the next search, so each path's output pins are read first.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
        if {$hold_margin - [get_property $path slack] > $need_limit} continue
        set start [get_full_name [get_property $path startpoint]]
        set on_data 0
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_full_name $pin] eq $start} { set on_data 1 }
            if {$on_data && [get_property $pin direction] eq "output"} { lappend outputs [get_full_name $pin] }
        }
        lappend candidates $outputs
    }

    set swapped [dict create]
    foreach outputs $candidates {
        foreach name $outputs {
            set pin [get_pins $name]
            if {[sta::is_clock $pin]} continue
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[dict exists $swapped $cell_name]} continue
            set master [get_property $cell ref_name]
            set target [string map $slower $master]
            if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} continue
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
            # A slower Vt adds about a fifth of the cell's delay, allowed for here with 20 ps.
            if {[get_property $pin slack_max] < $setup_margin + 20.0} continue
            replace_cell $cell_name $target
            # replace_cell leaves the cell's nets without parasitics, and the next cell's setup
            # slack would read too good without them.
            foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $cell_name]]] {
                est::estimate_parasitic_net $net
            }
            dict set swapped $cell_name $master
            utl::info FLW 948 "$cell_name $master to $target"
        }
    }
    utl::info FLW 945 "[dict size $swapped] cells moved to a slower Vt on the shortest paths of\
        [llength $candidates] endpoints under $hold_margin ps"
    return [dict size $swapped]
}
