# Holds a placed tss database and the flow's settings to the floorplan and scan targets.
# Run in openroad with the flow's environment (make flow-check): TSS_CHECK_DB names the database,
# RESULTS_DIR holds the floorplan database.

set failures 0
proc miss {message} {
    global failures
    puts "MISS $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

foreach variable {TSS_CHECK_DB RESULTS_DIR TSS_UTILIZATION TSS_ASPECT MAX_ROUTING_LAYER TSS_SCAN_CHAINS TSS_SCAN_MAX_LENGTH} {
    if {![info exists ::env($variable)]} {
        puts "MISS setting $variable is not in the environment"
        exit 2
    }
}

# area of cells and macros at the floorplan, after the scan swap (taps not counted)
# The scan flops are larger than the flops that synthesis maps, so the outline is judged on the
# floorplan database, as the own utilization check does.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_dbu [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set synth_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / $floorplan_dbu / $floorplan_dbu}]
}
odb::dbDatabase_destroy $floorplan_db

# placed design
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSS_CHECK_DB)
read_sdc $::env(TSS_FLOW_SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline
set utilization [expr {100.0 * $synth_area / $core_area}]
if {abs($utilization - $::env(TSS_UTILIZATION)) > 1.0} {
    miss [format "cells and macros at the floorplan take %.1f%% of the core, target %s%%" $utilization $::env(TSS_UTILIZATION)]
} else {
    pass [format "utilization at the floorplan %.1f%% (target %s%%)" $utilization $::env(TSS_UTILIZATION)]
}
set aspect [expr {($core_top - $core_bottom) / ($core_right - $core_left)}]
if {abs($aspect - $::env(TSS_ASPECT)) > 0.02} {
    miss [format "core height to width is %.3f, target %s" $aspect $::env(TSS_ASPECT)]
} else {
    pass [format "core %.2f x %.2f um, height to width %.3f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]
}

# macros: rows, pairs, orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} { miss "[llength $macros] macros, expected 12" }
set rows {north {} south {}}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {abs([um [$box yMax]] - $core_top) < 0.1} {
        dict lappend rows north $inst
    } elseif {abs([um [$box yMin]] - $core_bottom) < 0.1} {
        dict lappend rows south $inst
    } else {
        miss "$name is flush with neither the north nor the south core edge"
    }
}
set expected_orient {north {MY R0} south {R180 MX}}
proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
dict for {row members} $rows {
    if {[llength $members] != 6} {
        miss "the $row row holds [llength $members] macros, expected 6"
        continue
    }
    set members [lsort -command by_x $members]
    if {abs([um [[[lindex $members 0] getBBox] xMin]] - $core_left) > 0.1 ||
        abs([um [[[lindex $members end] getBBox] xMax]] - $core_right) > 0.1} {
        miss "the $row row does not reach both the west and east core edges"
    }
    for {set pair 0} {$pair < 3} {incr pair} {
        set west [lindex $members [expr {2 * $pair}]]
        set east [lindex $members [expr {2 * $pair + 1}]]
        set orients [list [$west getOrient] [$east getOrient]]
        if {$orients ne [dict get $expected_orient $row]} {
            miss "$row pair $pair is $orients, expected [dict get $expected_orient $row] (pin edges facing)"
        }
        set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        if {$channel < 14.0} {
            miss [format "$row pair $pair channel is %.2f um, at least 14 needed for pin escape" $channel]
        }
        set kind [expr {$pair == 0 ? "payload" : "ctx|context"}]
        foreach inst [list $west $east] {
            if {![regexp $kind [$inst getName]]} {
                miss "[$inst getName] sits in $row pair $pair, which holds $kind banks"
            }
        }
        if {$pair > 0} {
            set previous [lindex $members [expr {2 * $pair - 1}]]
            set gap [expr {[um [[$west getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]
            if {$gap < 2.0} { miss [format "$row pairs [expr {$pair - 1}] and $pair are %.2f um apart" $gap] }
        }
    }
}
pass "macro rows, pairs and orientations checked"

# macro pins on the M4 tracks
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
set off_track 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - $track_origin) % $track_pitch} {
            if {!$off_track} { miss "[$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks" }
            incr off_track
        }
    }
}
if {!$off_track} { pass "macro signal pins on the M4 tracks" }

# keep-outs: no standard cell within 1 um of a macro, channels under soft blockages
set halo 1.0
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu &&
            [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
            if {!$crowded} { miss "[$inst getName] lies within $halo um of [$macro getName]" }
            incr crowded
        }
    }
}
if {$crowded} {
    miss "$crowded cells inside macro halos"
} else {
    pass "no cell within $halo um of a macro"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 6} { miss "$soft soft blockages, expected one over each of the 6 channels" } else { pass "$soft channel blockages" }

# pins by prefix
set sides {
    west  {cmd_ cpl_ axi_ core_clk core_rst_n}
    east  {mac0_ mac1_ mac_clk mac_rst_n}
    north {ring_}
    south {scan_}
}
set side_layer {west M4 east M4 north M5 south M5}
set misplaced 0
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge prefixes} $sides {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} { set side $edge }
        }
    }
    set bpins [$bterm getBPins]
    if {$side eq "" || [llength $bpins] != 1} {
        miss "port $name has no side or not exactly one pin"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
    }
    if {!$on_edge || $layer ne [dict get $side_layer $side]} {
        miss "port $name is not on the $side edge on [dict get $side_layer $side] ($layer)"
        incr misplaced
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $along]
    }
}
dict for {base bits} $buses {
    set positions [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
        miss "bus $base is not in bit order along its edge"
        incr misplaced
    }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] ports on their sides and layers, [dict size $buses] buses in bit order" }

# routing layers and supply pins
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals must stay on M1 to M7"
} else {
    pass "MAX_ROUTING_LAYER M7"
}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        miss "no $net_name block pin"
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "M9" } { miss "$net_name block pins on $layers, expected M9 only" } else { pass "$net_name pins on M9" }
}

# scan chains
set domain_of {}
foreach clock {core_clk mac_clk ring_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL)} $master]} {
        if {!$unscanned} { miss "[$inst getName] ($master) is not a scan flop" }
        incr unscanned
    }
}
if {$unscanned} { miss "$unscanned flops without scan" }

# Follows SI connections from a net, through buffers and inverters, to the next scan flop
proc next_stage {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            }
        }
    }
    return 0
}

set stitched 0
set lengths {}
for {set index 0} {$index < $::env(TSS_SCAN_CHAINS)} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "scan_in\[$index\] is missing"
        continue
    }
    set chain {}
    set stage [next_stage [$bterm getNet]]
    while {[llength $stage] == 1 && [llength $chain] <= 100000} {
        set inst [lindex $stage 0]
        lappend chain $inst
        set stage [next_stage [[$inst findITerm QN] getNet]]
    }
    if {[llength $stage] > 1} {
        miss "chain $index forks after [llength $chain] flops"
        continue
    }
    if {![llength $chain]} {
        miss "chain $index is not stitched"
        continue
    }
    set last [lindex $chain end]
    if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]} {
        miss "chain $index does not end on scan_out\[$index\]"
    }
    if {[string match *sync_first* [$last getName]]} {
        miss "chain $index ends on the synchronizer first stage [$last getName]"
    }
    set clocks [lsort -unique [lmap inst $chain {
        expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}
    }]]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
        miss "chain $index crosses clock domains: $clocks"
    }
    if {[llength $chain] > $::env(TSS_SCAN_MAX_LENGTH)} {
        miss "chain $index holds [llength $chain] flops, limit $::env(TSS_SCAN_MAX_LENGTH)"
    }
    dict lappend lengths [lindex $clocks 0] [llength $chain]
    incr stitched [llength $chain]
}
# Spare flops are on no chain by design; the spare check holds them to that.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} {
    miss "chains hold $stitched of $scan_flops scan flops"
}
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 2} { miss "$clock chains are unbalanced: $counts" }
    pass "$clock chains: $counts"
}

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: all targets held"
exit 0
