# CI's checks of the global-placement database in one session; exits non-zero on a miss
# Run in openroad with the flow's environment (make flow-check): TSS_CHECK_DB names the database,
# TSS_CHECK_SDCS the constraint files, RESULTS_DIR holds the floorplan database.

set session_globals [info globals]
set failures 0

# floorplan and scan targets
# check_floorplan.tcl reads the database itself and ends its session with its verdict, so here its
# exit becomes an error that is caught. Global placement leaves some movable cells inside the macro
# halos until detailed placement, so the movable standard cells are unplaced while it runs, and its
# keep-out rule then judges the fixed cells.
set movable {}
rename read_db tool_read_db
proc read_db {file} {
    tool_read_db $file
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus UNPLACED
            lappend ::movable $inst
        }
    }
}
rename exit session_exit
proc exit {{status 0}} {
    return -code error -errorcode [list TSS_EXIT $status] "exit $status"
}
set code [catch {source $::env(TSS_ROOT)/scripts/check_floorplan.tcl} message options]
rename exit {}
rename session_exit exit
rename read_db {}
rename tool_read_db read_db
foreach inst $movable { $inst setPlacementStatus PLACED }
lassign [expr {$code == 1 ? [dict get $options -errorcode] : "none"}] verdict floorplan_status
if {$verdict ne "TSS_EXIT" || $floorplan_status ni {0 1}} {
    puts "MISS check_floorplan did not run to its end: $message"
    puts "check_place: floorplan check failed to run"
    exit 1
}
set failures $floorplan_status

# constraints, one SDC at a time
# sta::clear_sta drops every constraint and keeps the network and libraries, so each SDC is read
# as in a session of its own. A warning while reading (a name that matches nothing) is a miss:
# make greps the lines between the markers.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in shift, so it leaves
# every register behind a clock gate untimed, and whatever those registers alone drive. In shift
# we list those endpoints and leave them to the sign-off tool, which times them; any other
# unconstrained endpoint is a miss.
proc gated_registers {} {
    set found {}
    set frontier [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == output"]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $load direction] ne "input"} continue
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                    foreach out [get_pins -of_objects $cell] {
                        if {[get_property $out direction] eq "output"} { lappend next $out }
                    }
                } elseif {[get_property $load name] eq "CLK"} {
                    lappend found $cell
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc check_sdc {sdc} {
    set misses 0
    puts "TSS-SDC-BEGIN $sdc"
    if {[catch {read_sdc $sdc} message]} {
        puts "MISS $sdc: $message"
        incr misses
    }
    puts "TSS-SDC-END $sdc"

    set expected {}
    if {[string match *shift* [file tail $sdc]]} {
        set outputs {}
        foreach cell [gated_registers] {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "input"} { dict set expected [get_full_name $pin] 1 }
                if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
                dict set expected [get_full_name $pin] 1
            }
        }
        puts "note [dict size $expected] endpoints behind clock gates are left to sign-off in shift"
    }

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    # An endpoint that a set_max_delay alone bounds (an asynchronous or scan port) has a path,
    # though check_setup counts it as unconstrained; the sign-off tool accepts it too, with a note.
    # Spare flip-flops have their clock pin on a tie net, so check_setup lists them as unclocked.
    # They are left out by name, and the spare check judges them.
    set unexpected {}
    set bounded 0
    set spares 0
    foreach line [split $report "\n"] {
        set item [string trim $line]
        if {$item eq "" || [string match "Warning: There are *" $item] || [dict exists $expected $item]} continue
        if {[string match spare_* $item]} {
            incr spares
            continue
        }
        set pattern [string map {\[ \\\[ \] \\\]} $item]
        set object [get_pins -quiet $pattern]
        if {![llength $object]} { set object [get_ports -quiet $pattern] }
        if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
            incr bounded
            continue
        }
        lappend unexpected $item
    }
    if {[string match "*unconstrained endpoints*" $report] && !$bounded && !$spares && ![dict size $expected] && ![llength $unexpected]} {
        lappend unexpected [string trim $report]
    }
    if {$bounded} { puts "note $bounded endpoints are bounded by set_max_delay alone" }
    if {$spares} { puts "note $spares spare flip-flop pins are left to the spare check" }
    if {[llength $unexpected]} {
        puts "MISS [file tail $sdc]: check_setup reports [llength $unexpected] items"
        foreach item [lrange $unexpected 0 40] { puts "     $item" }
        incr misses
    } else {
        puts "ok   [file tail $sdc]: check_setup clean"
    }
    return $misses
}

# Globals that an SDC sets (such as the flag tss_scan_free of tss.sdc) are dropped before the next
# one is read, along with those of check_floorplan.
foreach sdc $::env(TSS_CHECK_SDCS) {
    foreach name [info globals] {
        if {$name ni $session_globals && $name ni {session_globals failures sdc name}} { unset ::$name }
    }
    sta::clear_sta
    incr failures [check_sdc $sdc]
}

# supply
# Cells added in placement (port and scan-in buffers) get their supply pins from a global_connect
# after placement repair, which this variant does not reach. The same rules are applied here first,
# so a pin still on no net is one that no rule connects. The grid check judges the fixed
# instances only (-floorplanning), since movable cells meet their rails at detailed placement.
set block [ord::get_db_block]
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "MISS check_power_grid $net: $message"
        incr failures
    } else {
        puts "ok   $net grid connected"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {!$floating} { puts "MISS [$inst getName] [[$iterm getMTerm] getName] is on no net" }
            incr floating
        }
    }
}
if {$floating} {
    puts "MISS $floating supply pins on no net"
    incr failures
} else {
    puts "ok   every supply pin on a net"
}

# macros and fixed cells
# Movable cells are off their rows until detailed placement, and check_placement leaves macros
# out. So check_placement judges the fixed cells alone, with the movable cells taken out of this
# session's copy, and each macro is checked below for status, core and overlaps.
set macros {}
set fixed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[$inst isFixed]} {
        lappend fixed $inst
    } else {
        odb::dbInst_destroy $inst
    }
}
if {[catch {check_placement -verbose} message]} {
    puts "MISS check_placement on [llength $fixed] fixed cells: $message"
    incr failures
} else {
    puts "ok   check_placement clean on [llength $fixed] fixed cells"
}

proc overlap {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]}]
}
set core [$block getCoreArea]
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
set illegal 0
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        puts "MISS macro $name is [$macro getPlacementStatus], not fixed"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "MISS macro $name reaches outside the core"
        incr illegal
    }
    foreach other $macros {
        if {$other ne $macro && [overlap $box [$other getBBox]]} {
            puts "MISS macro $name overlaps [$other getName]"
            incr illegal
        }
    }
    set covered {}
    foreach inst $fixed {
        if {[overlap $box [$inst getBBox]]} { lappend covered [$inst getName] }
    }
    if {[llength $covered]} {
        puts "MISS macro $name overlaps [llength $covered] fixed cells, [lindex $covered 0] first"
        incr illegal
    }
    foreach blockage $hard {
        if {[overlap $box $blockage]} {
            puts "MISS macro $name overlaps a placement blockage"
            incr illegal
        }
    }
}
if {$illegal} {
    incr failures
} else {
    puts "ok   [llength $macros] macros fixed, inside the core and clear of each other, fixed cells and blockages"
}

if {$failures} {
    puts "check_place: $failures misses"
    exit 1
}
puts "check_place: clean"
exit 0
