# Placed database against one SDC, legality and the supply grid; exits non-zero on a miss.
# Run in openroad with the flow's environment (make flow-check); TSS_CHECK_DB and TSS_CHECK_SDC
# name the database and the constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSS_CHECK_DB)
set failures 0

# constraints
# A warning while reading (a name that matches nothing) is a miss: make greps the lines between
# the markers.
set sdc $::env(TSS_CHECK_SDC)
puts "TSS-SDC-BEGIN $sdc"
if {[catch {read_sdc $sdc} message]} {
    puts "MISS $sdc: $message"
    incr failures
}
puts "TSS-SDC-END $sdc"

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
# An endpoint that a set_max_delay alone bounds (an asynchronous or scan port) has a path, though
# check_setup counts it as unconstrained; the sign-off tool accepts it too, with a note.
set unexpected {}
set bounded 0
foreach line [split $report "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are *" $item] || [dict exists $expected $item]} continue
    set pattern [string map {\[ \\\[ \] \\\]} $item]
    set object [get_pins -quiet $pattern]
    if {![llength $object]} { set object [get_ports -quiet $pattern] }
    if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
        incr bounded
        continue
    }
    lappend unexpected $item
}
if {[string match "*unconstrained endpoints*" $report] && !$bounded && ![dict size $expected] && ![llength $unexpected]} {
    lappend unexpected [string trim $report]
}
if {$bounded} { puts "note $bounded endpoints are bounded by set_max_delay alone" }
if {[llength $unexpected]} {
    puts "MISS [file tail $sdc]: check_setup reports\n[join [lrange $unexpected 0 40] \n]"
    incr failures
} else {
    puts "ok   [file tail $sdc]: check_setup clean"
}

# legality and macros
if {[catch {check_placement -verbose} message]} {
    puts "MISS check_placement: $message"
    incr failures
} else {
    puts "ok   check_placement clean"
}

# supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "MISS check_power_grid $net: $message"
        incr failures
    } else {
        puts "ok   $net grid connected"
    }
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} {
    puts "MISS $floating supply pins on no net"
    incr failures
}

if {$failures} {
    puts "check_place: $failures misses"
    exit 1
}
puts "check_place: clean"
exit 0
