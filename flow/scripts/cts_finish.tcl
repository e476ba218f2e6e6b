# SRAM clock pins onto the register tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root net of a clock net through buffers and inverters only, or "" behind a gate
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
    return ""
}

# leaf buffers of each ungated tree
# A leaf buffer drives register clock pins and is reached from the clock port through buffers alone.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_register 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} continue
    set root [ungated_root [$output getNet]]
    if {$root eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list [$output getNet] $x $y]
}

# Each SRAM clock pin joins the nearest leaf net of its own clock's tree, so that it is clocked
# with the registers that launch its address and data. The pin lies up to 100 um from the band
# where the leaf buffers stand, and that wire makes it the tree's latest sink. Hanging it one
# level higher gave a longer wire with a 400 ps slew and came later still.
foreach entry $::tss_sram_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves $root]} {
        utl::error FLW 942 "no ungated leaf buffer on the $root tree for $name"
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    utl::info FLW 943 [format "%s clk on %s, %.1f um from its leaf buffer" $name [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
