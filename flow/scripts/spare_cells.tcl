# Spare cell clusters on a regular grid over the standard-cell area, after the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch_x [expr {round([lindex $::env(TSS_SPARE_PITCH) 0] * $dbu)}]
set pitch_y [expr {round([lindex $::env(TSS_SPARE_PITCH) end] * $dbu)}]
set reach [expr {$::env(TSS_SPARE_REACH) * $dbu}]

# cluster contents, in their order along the row: function, master, tie for every input
set vt $::env(TSS_SPARE_VT)
set contents [list \
    tielo0 TIELOx1 - \
    sdff0 SDFHx1 lo sdff1 SDFHx1 lo \
    nor0 NOR2x1 lo nor1 NOR2x1 lo \
    inv0 INVx1 lo inv1 INVx1 lo \
    oai0 OAI22x1 lo xor0 XOR2x1 lo buf0 BUFx4 lo \
    nand0 NAND2x1 hi nand1 NAND2x1 hi aoi0 AOI22x1 hi \
    tiehi0 TIEHIx1 -]
set cluster_width 0
foreach {function cell tie} $contents {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { utl::error FLW 941 "no master ${cell}_ASAP7_75t_$vt for the spare cells" }
    dict set masters $function $master
    incr cluster_width [$master getWidth]
}

# Blocked stretches of each row: fixed cells (well taps, macros) and hard placement blockages.
# The rows already end at the macros' row halos. The channels' soft blockages keep only the
# placer's logic out, so spares go there too.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        lappend fixed [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend fixed [$blockage getBBox] }
}
proc free_stretches {row boxes} {
    set box [$row getBBox]
    set taken {}
    foreach other $boxes {
        if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        lappend taken [list [$other xMin] [$other xMax]]
    }
    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $start} { lappend free [list $start $low] }
        set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }
    return $free
}
set rows {}
foreach row [$block getRows] {
    lappend rows [list $row [[$row getBBox] yMin] [free_stretches $row $fixed]]
}

# The grid cells are laid like bricks, every other row shifted by half a cell, so that the grid
# points form a diamond lattice: with Manhattan distance that needs half the clusters of a
# square grid for the same reach. Each grid point takes the nearest place, with the cluster's
# centre in its grid cell, where a whole cluster fits on the site grid. A grid cell that lies
# under the SRAMs gets none.
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($pitch_x))) + 1}]
set grid_rows [expr {int(ceil([$core dy] / double($pitch_y)))}]
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set cell_x0 [expr {[$core xMin] + ($column - ($grid_row % 2) / 2.0) * $pitch_x}]
        set cell_y0 [expr {[$core yMin] + $grid_row * $pitch_y}]
        set cell_x1 [expr {min([$core xMax], $cell_x0 + $pitch_x)}]
        set cell_x0 [expr {max([$core xMin], $cell_x0)}]
        if {$cell_x1 <= $cell_x0} continue
        set cell_y1 [expr {min([$core yMax], $cell_y0 + $pitch_y)}]
        set point_x [expr {($cell_x0 + $cell_x1) / 2}]
        set point_y [expr {($cell_y0 + $cell_y1) / 2}]
        set best ""
        set best_distance ""
        foreach entry $rows {
            lassign $entry row row_y stretches
            set height [[$row getBBox] dy]
            if {$row_y < $cell_y0 || $row_y + $height > $cell_y1} continue
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            foreach stretch $stretches {
                lassign $stretch low high
                set low [expr {max($low, $cell_x0 - $cluster_width / 2)}]
                set high [expr {min($high, $cell_x1 + $cluster_width / 2)}]
                if {$high - $low < $cluster_width} continue
                # left edge on a site, as near the point as the stretch allows
                set x [expr {$point_x - $cluster_width / 2}]
                set x [expr {max($low, min($high - $cluster_width, $x))}]
                set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
                if {$x + $cluster_width > $high} continue
                set distance [expr {abs($x + $cluster_width / 2 - $point_x) + abs($row_y + $height / 2 - $point_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $row $x $row_y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} { lappend clusters [list $column $grid_row {*}$best] }
    }
}

# cells, ties and their nets
set spare_count 0
set protected {}
foreach cluster $clusters {
    lassign $cluster column grid_row row x y
    set stem spare_${column}_${grid_row}
    set ties [dict create lo [odb::dbNet_create $block ${stem}_tielo] hi [odb::dbNet_create $block ${stem}_tiehi]]
    foreach {function cell tie} $contents {
        set master [dict get $masters $function]
        set inst [odb::dbInst_create $block $master ${stem}_$function]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        incr spare_count
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$tie ne "-" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect [dict get $ties $tie]
            } elseif {$function eq "tielo0"} {
                $iterm connect [dict get $ties lo]
            } elseif {$function eq "tiehi0"} {
                $iterm connect [dict get $ties hi]
            }
        }
        if {$cell ne "SDFHx1"} { lappend protected $inst }
    }
}

# Supplies first, since global_connect skips a cell that is dont_touch. Scan flops stay free,
# because the tree builder stops at a flop that is dont_touch.
global_connect
foreach inst $protected { $inst setDoNotTouch 1 }

# Every site must be within reach of a cluster, sampled every micron along every fourth row
set centres {}
foreach cluster $clusters {
    lassign $cluster column grid_row row x y
    lappend centres [list [expr {$x + $cluster_width / 2}] [expr {$y + [[$row getBBox] dy] / 2}]]
}
set farthest 0
set row_index 0
foreach entry $rows {
    if {[incr row_index] % 4} continue
    lassign $entry row row_y stretches
    set y [expr {$row_y + [[$row getBBox] dy] / 2}]
    foreach stretch $stretches {
        lassign $stretch low high
        for {set x $low} {$x <= $high} {incr x $dbu} {
            set nearest ""
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {max(0, abs($x - $cx) - $cluster_width / 2) + abs($y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
}
utl::info FLW 942 [format "spare cells: %d clusters of %d cells on a %.1f x %.1f um grid, %d cells, farthest site %.1f um from a cluster" \
    [llength $clusters] [expr {[llength $contents] / 3}] [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}] $spare_count [expr {$farthest / double($dbu)}]]
if {$farthest > $reach} {
    utl::error FLW 943 [format "a site lies %.1f um from the nearest spare cluster, more than %.1f um" \
        [expr {$farthest / double($dbu)}] [expr {$reach / double($dbu)}]]
}
