# Scan links re-ordered over the built tree (sourced by cts_repair.tcl ahead of the timing repair)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set order_window $::env(TSS_SCAN_ORDER_WINDOW)

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan inputs and the scan_out port reached from a net through repeaters, with the inverters passed
proc scan_stops {net} {
    set stops {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set inversions [lindex $nets end]
        set net [lindex $nets end-1]
        set nets [lrange $nets 0 end-2]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend stops [list flop $inst $inversions]
            } elseif {[is_repeater $inst] && $pin eq "A"} {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
                }
            }
        }
    }
    return $stops
}

# A chain from its scan_in port: its flops in order and the inverters between them
proc trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inverters 0
    while {1} {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            utl::error FLW 1001 "scan chain $index: after [llength $flops] flops the path reaches [llength $stops] scan inputs or ports"
        }
        lassign [lindex $stops 0] kind object inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                utl::error FLW 1002 "scan chain $index ends on [$object getName]"
            }
            return [list $flops $inverters]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { utl::error FLW 1003 "scan chain $index: [$object getName] has no QN net" }
    }
}

# Net that carries a port into the core: past its input buffer
proc port_net {bterm} {
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

# Pin that takes a chain's last QN: the input of a buffer that drives the scan_out port alone.
# Repair can leave the port on a net that also carries logic (a buffer of the last flop's QN, or
# the QN net itself); the port then gets a buffer of its own at its pin.
proc port_driver_input {block bterm} {
    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver ne "" && !$loads && [string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
    }
    set master [[ord::get_db] findMaster $::env(TSS_SCAN_IN_BUFFER)]
    set stem [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "${stem}_output"]
    set port_net [odb::dbNet_create $block "${stem}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    # A logic net that kept the port's name would be written as the port in a netlist.
    if {[$net getName] eq [$bterm getName]} { $net rename "${stem}_logic" }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 1010 "[$bterm getName] gets a buffer of its own, off [$net getName]"
    return [$buffer findITerm A]
}

# A net left without loads by the re-order: repeaters that served only the old link go with it.
proc remove_dead {block net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_repeater $driver]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc flop_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Items {arrival x y payload} in the order: the nearest one among those within the window of the
# latest one left, starting from a point
proc walk {items window here} {
    set order {}
    while {[llength $items]} {
        set latest [lindex [lsort -real -decreasing -index 0 $items] 0 0]
        set best -1
        set best_distance Inf
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] time x y
            if {$time < $latest - $window} continue
            set d [distance $here [list $x $y]]
            if {$d < $best_distance} { set best $i; set best_distance $d }
        }
        lassign [lindex $items $best] time x y payload
        lappend order $payload
        set here [list $x $y]
        set items [lreplace $items $best $best]
    }
    return $order
}

# Order of a domain's flops
# A link loses hold when its capture flop is clocked later than its launch flop, and a link
# between two leaf nets also loses the derates on their own branches. The flops of a domain
# therefore run from later to earlier arrival (the fast corner's early arrival, where hold
# binds), with the flops of each leaf net together. The next leaf group, and the next flop within
# a group, is the nearest one whose arrival lies within TSS_SCAN_ORDER_WINDOW of the latest one
# left, which keeps the links short.
proc domain_order {flops arrival start window} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set items {}
    dict for {net members} $groups {
        set latest [tcl::mathfunc::max {*}[lmap inst $members { dict get $arrival [$inst getName] }]]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [flop_point $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend items [list $latest [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    }

    set order {}
    set here $start
    foreach members [walk $items $window $start] {
        set flop_items [lmap inst $members { list [dict get $arrival [$inst getName]] {*}[flop_point $inst] $inst }]
        foreach inst [walk $flop_items $window $here] { lappend order $inst }
        set here [flop_point [lindex $order end]]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, whose output is never stable enough to
# unload. The nearest earlier flop that is not one takes the last place.
proc settle_end {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![string match *sync_first* [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} { utl::error FLW 1004 "a scan chain holds only synchronizer first stages" }
    set tail [lindex $chain $i]
    return [linsert [lreplace $chain $i $i] end $tail]
}

# Links whose capture flop is clocked later than the launch flop, the worst such lateness, and
# links within one leaf net
proc link_figures {flops arrival} {
    set late 0
    set worst 0.0
    set leaf 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set capture [lindex $flops $i]
        set launch [lindex $flops [expr {$i - 1}]]
        set lateness [expr {[dict get $arrival [$capture getName]] - [dict get $arrival [$launch getName]]}]
        if {$lateness > 0.0} { incr late }
        set worst [expr {max($worst, $lateness)}]
        if {[[$capture findITerm CLK] getNet] eq [[$launch findITerm CLK] getNet]} { incr leaf }
    }
    return [list $late $worst $leaf]
}

# wire between neighbouring flops of a chain, in um
proc link_length {flops dbu} {
    set length 0.0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set length [expr {$length + [distance [flop_point [lindex $flops $i]] [flop_point [lindex $flops [expr {$i - 1}]]]]}]
    }
    return [expr {$length / $dbu}]
}

# clock arrivals of the scan flops
estimate_parasitics -placement
set arrival [dict create]
set clock_of [dict create]
foreach clock {core_clk mac_clk ring_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict set arrival [$inst getName] [get_property $pin arrival_min_rise]
        dict set clock_of [$inst getName] $clock
    }
}

# chains as stitched
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [trace_chain $block $index] flops inverters
    set clocks [lsort -unique [lmap inst $flops { dict get $clock_of [$inst getName] }]]
    if {[llength $clocks] != 1} { utl::error FLW 1005 "scan chain $index spans clocks $clocks" }
    lappend chains [list $index [lindex $clocks 0] $flops]
}
if {![llength $chains]} { utl::error FLW 1006 "no scan_in ports" }

# re-order by domain
# The domain's order is cut into its chains at their stitched lengths, so every chain keeps its
# ports, its domain and its length, while a flop can move to another chain of its domain.
set figures_before {0 0.0 0 0.0}
set figures_after {0 0.0 0 0.0}
set orders [dict create]
foreach clock {core_clk mac_clk ring_clk} {
    set members [lsearch -all -inline -index 1 $chains $clock]
    if {![llength $members]} continue
    set box [[$block findBTerm "scan_in\[[lindex $members 0 0]\]"] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set order [domain_order [concat {*}[lmap chain $members { lindex $chain 2 }]] $arrival $start $order_window]
    set first 0
    foreach chain $members {
        lassign $chain index clock flops
        set last [expr {$first + [llength $flops] - 1}]
        dict set orders $index [settle_end [lrange $order $first $last]]
        set first [expr {$last + 1}]
    }
}

# re-link
# Every SI of the chains is taken off first, since a flop can move from one chain to another.
set tails [dict create]
set old_nets {}
foreach chain $chains {
    lassign $chain index clock flops
    set tail_pin [port_driver_input $block [$block findBTerm "scan_out\[$index\]"]]
    dict set tails $index $tail_pin
    if {[$tail_pin getNet] ne "NULL"} { lappend old_nets [[$tail_pin getNet] getName] }
    foreach inst $flops {
        lappend old_nets [[[$inst findITerm SI] getNet] getName]
        [$inst findITerm SI] disconnect
    }
}
foreach chain $chains {
    lassign $chain index clock flops
    set previous [port_net [$block findBTerm "scan_in\[$index\]"]]
    foreach inst [dict get $orders $index] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set tail_pin [dict get $tails $index]
    if {[$tail_pin getNet] ne "NULL"} { $tail_pin disconnect }
    $tail_pin connect $previous
}
foreach name [lsort -unique $old_nets] { remove_dead $block [$block findNet $name] }

# the chains as now connected, and the new chain table
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %7s  %s" chain clock flops inverts "first / last"]
foreach chain $chains {
    lassign $chain index clock flops
    set order [dict get $orders $index]
    lassign [trace_chain $block $index] traced inverters
    if {[lmap inst $traced { $inst getName }] ne [lmap inst $order { $inst getName }]} {
        utl::error FLW 1007 "scan chain $index does not trace as re-ordered"
    }
    set before [list {*}[link_figures $flops $arrival] [link_length $flops $dbu]]
    set after [list {*}[link_figures $order $arrival] [link_length $order $dbu]]
    foreach figure {0 2 3} {
        lset figures_before $figure [expr {[lindex $figures_before $figure] + [lindex $before $figure]}]
        lset figures_after $figure [expr {[lindex $figures_after $figure] + [lindex $after $figure]}]
    }
    lset figures_before 1 [expr {max([lindex $figures_before 1], [lindex $before 1])}]
    lset figures_after 1 [expr {max([lindex $figures_after 1], [lindex $after 1])}]
    utl::info FLW 1008 [format "scan chain %d (%s, %d flops): %d links capture later (worst %.1f ps), %d within a leaf, %.0f um; were %d (%.1f ps), %d, %.0f um" \
        $index $clock [llength $order] {*}$after {*}$before]
    puts $report [format "%-6d %-9s %7d %7d  %s / %s" $index $clock [llength $order] \
        [expr {([llength $order] + $inverters) % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
utl::info FLW 1009 [format "%d scan chains re-ordered: %d links capture later (worst %.1f ps), %d within a leaf, %.0f um; were %d (%.1f ps), %d, %.0f um" \
    [llength $chains] {*}$figures_after {*}$figures_before]
