# Scan chains stitched by location after global placement, one clock domain per chain

set block [ord::get_db_block]
set chain_count $::env(TSS_SCAN_CHAINS)
set max_length $::env(TSS_SCAN_MAX_LENGTH)

# scan flops by clock domain
set domain_of {}
foreach clock {core_clk mac_clk ring_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set members {core_clk {} mac_clk {} ring_clk {}}
# Spare flops are scan flops on no chain, and the spare check shows that.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    if {![dict exists $domain_of $name]} {
        utl::error FLW 931 "scan flop $name is clocked by none of core_clk, mac_clk and ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend members [dict get $domain_of $name] [list $inst $x $y]
}

# chains per domain: enough for the length limit, the rest to the longest chains
set chains {}
set total 0
dict for {clock flops} $members {
    set count [llength $flops]
    dict set chains $clock [expr {$count ? int(ceil($count / double($max_length))) : 0}]
    incr total [dict get $chains $clock]
}
if {$total > $chain_count} {
    utl::error FLW 932 "the flops need $total chains of at most $max_length, the block has $chain_count"
}
for {} {$total < $chain_count} {incr total} {
    set longest ""
    set longest_length 0
    dict for {clock flops} $members {
        set length [expr {[llength $flops] / double(max(1, [dict get $chains $clock]))}]
        if {[dict get $chains $clock] && $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chains $longest
}

# Orders a slab of flops: up its west half, down its east half, so that a chain starts and
# ends near the scan pins on the south edge.
proc slab_order {slab} {
    set slab [lsort -integer -index 1 $slab]
    set half [expr {[llength $slab] / 2}]
    set west [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
    return [concat $west $east]
}

# A chain must not end on a synchronizer's first stage, whose output is never stable enough to
# unload. Such a flop trades places with the nearest earlier flop that is not one.
proc settle_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match *sync_first* [[lindex $chain $i 0] getName]]} break
    }
    if {$i < 0} { utl::error FLW 933 "a chain holds only synchronizer first stages" }
    set tail [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    return [linsert $chain end $tail]
}

# Net that carries a port into the core: past the input buffer if there is one
proc port_net {bterm} {
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    return $net
}

# Net that carries a scan_in port to its chain. The flow buffers its ports ahead of global
# placement, when scan_in still has no load, so each scan_in gets its input buffer here, at its
# pin; detailed placement legalizes it. Hold repair inserts no cell on a net that a port drives,
# and backend_r7 had left every chain's first link from its port unrepaired (-51 ps at SS).
proc scan_input_net {block bterm} {
    set net [port_net $bterm]
    set port_net [$bterm getNet]
    if {$port_net ne "NULL" && $net ne $port_net} { return $net }
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "[$bterm getName]_port"]
        $bterm connect $port_net
    }
    set master [[ord::get_db] findMaster $::env(TSS_SCAN_IN_BUFFER)]
    if {$master eq "NULL"} { utl::error FLW 935 "no cell $::env(TSS_SCAN_IN_BUFFER) for the scan_in buffers" }
    set stem [string map {[ _ ] ""} [$bterm getName]]
    set inst [odb::dbInst_create $block $master "${stem}_input"]
    set out [odb::dbNet_create $block "${stem}_buffered"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $out
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $out
}

# Hooks scan_out onto the last flop: the output buffer's input if there is one, else the port
proc drive_port {block bterm net} {
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set stale [list]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend stale [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
            }
        }
    } else {
        lappend stale $port_net
        $bterm disconnect
        $bterm connect $net
    }
    foreach old $stale {
        if {$old eq "NULL"} continue
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-s" chain clock flops "first / last"]
set index 0
dict for {clock flops} $members {
    set slabs [dict get $chains $clock]
    if {!$slabs} continue
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    for {set slab 0} {$slab < $slabs} {incr slab} {
        set first [expr {$slab * $count / $slabs}]
        set last [expr {($slab + 1) * $count / $slabs - 1}]
        set chain [settle_end [slab_order [lrange $flops $first $last]]]

        set previous [scan_input_net $block [$block findBTerm "scan_in\[$index\]"]]
        foreach entry $chain {
            set inst [lindex $entry 0]
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        drive_port $block [$block findBTerm "scan_out\[$index\]"] $previous

        puts $report [format "%-6d %-9s %7d  %s / %s" $index $clock [llength $chain] \
            [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
        incr index
    }
}
close $report
utl::info FLW 934 "scan: $index chains stitched, lengths in $::env(REPORTS_DIR)/scan_chains.rpt"
