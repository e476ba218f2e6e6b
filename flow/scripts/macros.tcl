# SRAM placement: two rows of three mirrored pairs along the north and south core edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master
set payload {}
set context {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne "fakeram_256x128"} {
        utl::error FLW 901 "unexpected macro [$inst getName] of [$master getName]"
    }
    set name [$inst getName]
    if {[regexp {payload} $name]} {
        lappend payload $inst
    } elseif {[regexp {ctx|context} $name]} {
        lappend context $inst
    } else {
        utl::error FLW 902 "SRAM $name belongs to neither the context store nor the payload buffer"
    }
}
if {[llength $payload] != 4 || [llength $context] != 8} {
    utl::error FLW 903 "found [llength $payload] payload and [llength $context] context SRAMs, expected 4 and 8"
}

proc by_name {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}
set payload [lsort -command by_name $payload]
set context [lsort -command by_name $context]

# geometry
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set master [[lindex $payload 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Channel width from pin escape. A facing pair brings 534 signal pins (2 x 267) on M4 into its
# channel, and every net leaves it vertically on M3, M5 or M7: 27.8 + 20.8 + 15.6 = 64.2 tracks
# per um. The global router keeps 75% of them and the M5 grid takes another 5%, which leaves
# about 45 tracks per um, so 534 nets need 12 um. With a 1 um row halo on each side for the
# hold buffers at the SRAM inputs, the channel must be at least 14 um wide.
set channel_min 14.0

# Back-to-back macros of neighbouring pairs keep only a gap of two row halos.
set pair_gap 2.16
set channel [expr {($core_width - 6 * $macro_width - 2 * $pair_gap) / 3.0}]
if {$channel < $channel_min} {
    utl::error FLW 904 [format "core is %.2f um wide, leaving %.2f um channels against %.1f um" \
        $core_width $channel $channel_min]
}
utl::info FLW 905 [format "core %.2f x %.2f um, channels %.2f um, pair gaps %.2f um" \
    $core_width [expr {$core_top - $core_bottom}] $channel $pair_gap]

# Pin edges face the channel: the west macro of a pair is mirrored about the y axis. The south
# row is also flipped top to bottom, so that in both rows the read data pins (the lower half of
# the pin edge) sit nearest the logic band.
# Rows are flush with the core edge, moved inward to the nearest position that puts the pins on
# the M4 tracks.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
set pin_box [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry]
set pin_offset [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]
proc on_track {y offset origin pitch dbu round} {
    set pin [expr {round($y * $dbu) + $offset - $origin}]
    set track [expr {$round eq "down" ? floor($pin / double($pitch)) : ceil($pin / double($pitch))}]
    return [expr {($origin + $track * $pitch - $offset) / double($dbu)}]
}
set north_y [on_track [expr {$core_top - $macro_height}] $pin_offset $track_origin $track_pitch $dbu down]
set south_y [on_track $core_bottom [expr {[$master getHeight] - $pin_offset}] $track_origin $track_pitch $dbu up]
set slots {}
for {set pair 0} {$pair < 3} {incr pair} {
    set west_x [expr {$core_left + $pair * (2 * $macro_width + $channel + $pair_gap)}]
    set east_x [expr {$west_x + $macro_width + $channel}]
    lappend slots [list $west_x $north_y MY] [list $east_x $north_y R0]
    lappend slots [list $west_x $south_y R180] [list $east_x $south_y MX]
}

# payload banks in the west pair, context banks in the middle and east pairs
set order [concat $payload $context]
foreach inst $order slot $slots {
    lassign $slot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# keep-outs
# The gaps between back-to-back macros take no cells. The channels take only the buffers that
# repair puts there, since logic placed in them crowds the routes at their mouths.
proc add_blockage {block dbu x0 y0 x1 y1 soft} {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} { $blockage setSoft }
}
foreach y [list $south_y $north_y] {
    for {set pair 0} {$pair < 3} {incr pair} {
        set west_x [expr {$core_left + $pair * (2 * $macro_width + $channel + $pair_gap)}]
        set channel_x [expr {$west_x + $macro_width}]
        add_blockage $block $dbu $channel_x $y [expr {$channel_x + $channel}] [expr {$y + $macro_height}] 1
        if {$pair < 2} {
            set gap_x [expr {$west_x + 2 * $macro_width + $channel}]
            add_blockage $block $dbu $gap_x $y [expr {$gap_x + $pair_gap}] [expr {$y + $macro_height}] 0
        }
    }
}
