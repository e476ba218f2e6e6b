# SRAM clock branches over the built tree (sourced by cts_repair.tcl)
# Each SRAM is clocked through its own clock gate, which cts_prepare.tcl took off core_clk before
# the tree was built. The branch becomes tree feed, gate beside the macro, branch buffer, macro clk:
# ICGx1 alone would give the 25 fF pin about 290 ps of transition at SS against the 125 ps limit.
# The feed is the ungated tree net whose arrival brings the pin, with the gate's delay inside the
# branch, to the register mean plus its scheduled offset (flow/skew_schedule.tsv). Arrivals are
# read at the slow corner on placement parasitics, and the choice is corrected from the measured
# arrival a few times.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set sram_buffer [[ord::get_db] findMaster $::env(TSS_SRAM_CLOCK_BUFFER)]
set ::sram_buffer $sram_buffer
if {$sram_buffer eq "NULL"} { utl::error FLW 950 "no master $::env(TSS_SRAM_CLOCK_BUFFER)" }

# skew schedule
set schedule {}
set file [open $::env(TSS_SKEW_SCHEDULE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [string match pin_pattern* $line]} continue
    lassign [split $line "\t"] pattern target
    lappend schedule [list $pattern $target]
}
close $file

proc scheduled_offset {pin schedule} {
    foreach row $schedule {
        if {[string match [lindex $row 0] $pin]} { return [lindex $row 1] }
    }
    return 0.0
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# mean arrival of the registers that no schedule row names
proc register_mean {schedule} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        if {[scheduled_offset [get_full_name $pin] $schedule] != 0.0} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Root of a clock net through buffers alone, or "" behind a gate
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# candidate feeds: outputs of buffers on the ungated core_clk tree
estimate_parasitics -placement
set feeds {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [ungated_root $net] ne "core_clk"} continue
    set box [$inst getBBox]
    lappend feeds [list $net [pin_arrival [$inst getName]/Y] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![llength $feeds]} { utl::error FLW 951 "no buffer on the ungated core_clk tree" }
utl::info FLW 952 "[llength $feeds] tree nets can feed an SRAM clock buffer"

# Each SRAM's gate and branch buffer beside its clk pin, in the channel that the pin faces. The
# gate is the clock gate whose GCLK net drives the pin; its CLK is still off the tree.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gated [$pin getNet]
    set gate ""
    if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} { utl::error FLW 956 "[$inst getName]/clk is driven by no clock gate" }
    if {[[$gate findITerm CLK] getNet] ne "NULL"} {
        utl::error FLW 957 "[$gate getName] is on a clock net; cts_prepare.tcl takes the SRAM gates off"
    }

    set pin_box [$pin getBBox]
    set body [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set gate_width [expr {[[$gate getMaster] getWidth] / $dbu}]
    if {abs($pin_x - [$body xMin] / $dbu) < abs($pin_x - [$body xMax] / $dbu)} {
        set x [expr {[$body xMin] / $dbu - 3.0}]
        set gate_x [expr {$x - 1.0 - $gate_width}]
    } else {
        set x [expr {[$body xMax] / $dbu + 2.0}]
        set gate_x [expr {$x + [$sram_buffer getWidth] / $dbu + 1.0}]
    }
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $gate setPlacementStatus PLACED

    set name "[$inst getName]_clkbuf"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $branch
    $pin disconnect
    $pin connect $branch
    lappend srams [list [$inst getName] $gate $buffer $gate_x $pin_y]
}
utl::info FLW 953 "[llength $srams] SRAM clock gates placed, each with its branch buffer"

# Feed whose estimated arrival at the SRAM is nearest the target. The estimate is the feed's
# arrival, an Elmore delay of the M5 wire to the gate, and the gate and branch buffer with their
# short wires (correction, corrected after each measurement). A branch longer than
# TSS_SRAM_CLOCK_MAX_WIRE gets a repeater halfway, since a 210 um branch reached 152 ps at its end
# at SS, over the 125 ps clock transition limit; the estimate then has two half wires and the
# repeater.
proc branch_delay {length} {
    set wire [expr {0.5 * 19.3 * 0.1716e-3}]
    if {$length <= $::env(TSS_SRAM_CLOCK_MAX_WIRE)} { return [expr {$wire * $length * $length}] }
    return [expr {$::env(TSS_SRAM_CLOCK_REPEATER_DELAY) + 2.0 * $wire * ($length / 2.0) * ($length / 2.0)}]
}

proc best_feed {feeds x y target correction} {
    set best ""
    set best_error 0
    foreach feed $feeds {
        lassign $feed net arrival feed_x feed_y
        set length [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        set estimate [expr {$arrival + [branch_delay $length] + $correction}]
        set error [expr {abs($estimate - $target) + 0.05 * $length}]
        if {$best eq "" || $error < $best_error} {
            set best $feed
            set best_error $error
        }
    }
    return $best
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} { return 1 }
    }
    return 0
}

# Halfway point of a shortest path from the feed to the gate outside the SRAMs: the straight
# midpoint, else the middle of one of the two L-shaped paths
proc halfway {feed_x feed_y x y} {
    set dx [expr {$x - $feed_x}]
    set dy [expr {$y - $feed_y}]
    set half [expr {(abs($dx) + abs($dy)) / 2.0}]
    set sx [expr {$dx < 0 ? -1.0 : 1.0}]
    set sy [expr {$dy < 0 ? -1.0 : 1.0}]
    set x_first [expr {abs($dx) >= $half ? [list [expr {$feed_x + $sx * $half}] $feed_y] \
        : [list $x [expr {$feed_y + $sy * ($half - abs($dx))}]]}]
    set y_first [expr {abs($dy) >= $half ? [list $feed_x [expr {$feed_y + $sy * $half}]] \
        : [list [expr {$feed_x + $sx * ($half - abs($dy))}] $y]}]
    foreach point [list [list [expr {$feed_x + $dx / 2.0}] [expr {$feed_y + $dy / 2.0}]] $x_first $y_first] {
        if {![inside_macro {*}$point]} { return $point }
    }
    return [lindex $x_first]
}

# feed the gate straight, or through its repeater on a long branch
proc connect_branch {block sram feed} {
    lassign $sram name gate buffer x y
    lassign $feed net arrival feed_x feed_y
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    set repeater [$block findInst "[$buffer getName]_repeater"]
    if {$repeater ne "NULL"} {
        set repeater_net [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        if {$repeater_net ne "NULL"} { odb::dbNet_destroy $repeater_net }
    }
    set length [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$length <= $::env(TSS_SRAM_CLOCK_MAX_WIRE)} {
        $input connect $net
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [halfway $feed_x $feed_y $x $y] repeater_x repeater_y
    set repeater [odb::dbInst_create $block $::sram_buffer "[$buffer getName]_repeater"]
    $repeater setLocation [expr {round($repeater_x * $dbu)}] [expr {round($repeater_y * $dbu)}]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block "[$buffer getName]_repeater_net"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    $input connect $repeater_net
}

set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set mean [register_mean $schedule]
# The gate and the branch buffer take about 60 ps at SS.
set corrections [lrepeat [llength $srams] 60.0]
set best_feeds [lrepeat [llength $srams] ""]
set best_errors [lrepeat [llength $srams] 1e9]
set chosen [lrepeat [llength $srams] ""]
for {set round 0} {$round < 5} {incr round} {
    set index 0
    foreach sram $srams {
        lassign $sram name gate buffer x y
        set target [expr {$mean + [scheduled_offset $name/clk $schedule]}]
        lset chosen $index [best_feed $feeds $x $y $target [lindex $corrections $index]]
        connect_branch $block $sram [lindex $chosen $index]
        incr index
    }
    estimate_parasitics -placement
    set mean [register_mean $schedule]
    set worst 0.0
    set index 0
    foreach sram $srams {
        lassign $sram name gate buffer x y
        set target [expr {$mean + [scheduled_offset $name/clk $schedule]}]
        set error [expr {[pin_arrival $name/clk] - $target}]
        if {abs($error) > $worst} { set worst [expr {abs($error)}] }
        if {abs($error) < [lindex $best_errors $index]} {
            lset best_errors $index [expr {abs($error)}]
            lset best_feeds $index [lindex $chosen $index]
        }
        lset corrections $index [expr {[lindex $corrections $index] + 0.7 * $error}]
        incr index
    }
    utl::info FLW 955 [format "round %d: register mean %.1f ps, worst SRAM clock error %.1f ps" $round $mean $worst]
    if {$worst <= 5.0} break
}

# each SRAM on the feed that came nearest its target
set index 0
foreach sram $srams {
    connect_branch $block $sram [lindex $best_feeds $index]
    incr index
}
estimate_parasitics -placement
set mean [register_mean $schedule]
foreach sram $srams {
    lassign $sram name gate buffer x y
    set target [expr {$mean + [scheduled_offset $name/clk $schedule]}]
    set repeater [$block findInst "[$buffer getName]_repeater"]
    set head [expr {$repeater eq "NULL" ? $gate : $repeater}]
    set feed [[[$head findITerm [expr {$repeater eq "NULL" ? "CLK" : "A"}]] getNet] getName]
    utl::info FLW 954 [format "%s clk at %.1f ps, target %.1f ps, fed from %s%s" \
        $name [pin_arrival $name/clk] $target $feed [expr {$repeater eq "NULL" ? "" : " through a repeater"}]]
}
