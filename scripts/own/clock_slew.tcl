# Slew at every clock-tree pin against the SDC's clock-path limit, one corner and mode
# (openroad; OWN_DB, OWN_CORNER slow or fast, OWN_MODE func or shift, OWN_SRAM_GATES)
source [file join [file dirname [info script]] own.tcl]
set corner [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : ""}]
set mode [expr {[info exists ::env(OWN_MODE)] ? $::env(OWN_MODE) : ""}]
set name clock_slew_${mode}_$corner
if {$corner ni {slow fast} || $mode ni {func shift}} {
    own_result $name FAIL "OWN_CORNER must be slow or fast and OWN_MODE func or shift"
}
set expected_gates [own_env $name OWN_SRAM_GATES]
if {![string is integer -strict $expected_gates]} { own_result $name FAIL "OWN_SRAM_GATES is '$expected_gates', not a count" }
set database [own_env $name OWN_DB]
own_require $name $database
set sdc [expr {[info exists ::env(OWN_SDC_DIR)] ? $::env(OWN_SDC_DIR) : "flow/constraints"}]/tss_$mode.sdc
own_require $name $sdc

own_read_corner $name $corner
read_db $database

# Every clock-path limit that the SDC sets is recorded on its way to the timer.
set ::own_limits {}
rename set_max_transition own_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} { lappend ::own_limits $args }
    uplevel 1 [list own_set_max_transition {*}$args]
}
set ::clock_tree_built 1
own_read_sdc $sdc
if {![llength $::own_limits]} { own_result $name FAIL "$sdc sets no set_max_transition -clock_path" }
set parasitics [own_parasitics $name $database $corner]

# Clock-tree pins from the clock's source through buffers, inverters, gates and clock gates to the
# clock pins of registers and SRAMs
proc tree_pins {clock} {
    set pins {}
    set nets {}
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        lappend nets {*}[get_nets -quiet [[$bterm getNet] getName]]
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        # an unconnected output gives NULL
        if {$net eq "NULL"} continue
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|fakeram)} $reference]} {
                if {[get_property $pin is_clock]} { lappend pins $pin }
                continue
            }
            lappend pins $pin
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins $output
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    return $pins
}

set out [open [file join $::own_dir clock_slew_${mode}_$corner.tsv] w]
puts $out "clock\tpin\tslew_ps\tlimit_ps"
set faults {}
set figures {}
set tree_slews [dict create]
foreach limit $::own_limits {
    set value ""
    foreach word $limit {
        if {[string is double -strict $word]} { set value $word; break }
    }
    set clocks [get_clocks -quiet [lindex $limit end]]
    if {$value eq "" || ![llength $clocks]} {
        own_result $name FAIL "unparsed clock-path limit: set_max_transition $limit"
    }
    foreach clock $clocks {
        set pins [tree_pins $clock]
        if {![llength $pins]} { own_result $name FAIL "no clock-tree pins found for [get_name $clock]" }
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            puts $out [format "%s\t%s\t%.1f\t%s" [get_name $clock] [get_full_name $pin] $slew $value]
            dict set tree_slews [own_plain [get_full_name $pin]] [list [get_name $clock] $slew $value]
            if {$slew > $value} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {$over} { lappend faults [format "%s %d pins over %s ps" [get_name $clock] $over $value] }
        lappend figures [format "%s %d pins worst %.1f ps at %s, limit %s ps" [get_name $clock] [llength $pins] $worst $worst_pin $value]
    }
}
close $out

# SRAM clock gates: transition at the gate's clock input and output and at the SRAM pin
set out [open [file join $::own_dir clock_slew_${mode}_${corner}_sram_gates.tsv] w]
puts $out "gate\tclock\tclk_ps\tgclk_ps\tsram_pin\tsram_pin_ps\tlimit_ps\tmiss"
set gates 0
set misses {}
set worst 0.0
set worst_pin ""
set srams [own_sram_gates]
foreach row $srams {
    lassign $row sram_pin gate buffers miss
    set slews {}
    set clock ""
    set value ""
    if {$gate ne ""} {
        foreach pin [list $gate/CLK $gate/GCLK $sram_pin] {
            if {![dict exists $tree_slews [own_plain $pin]]} {
                set miss "$pin on no clock tree"
                break
            }
            lassign [dict get $tree_slews [own_plain $pin]] clock slew value
            lappend slews [format %.1f $slew]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
    }
    if {$gate ne "" && $miss eq ""} {
        incr gates
    } else {
        lappend misses "$sram_pin: [expr {$gate eq "" ? $miss : "$gate, $miss"}]"
    }
    lassign [concat $slews {"" "" ""}] clk_slew gclk_slew sram_slew
    puts $out [join [list $gate $clock $clk_slew $gclk_slew $sram_pin $sram_slew $value $miss] "\t"]
}
close $out
if {[llength $srams] != $expected_gates || $gates != $expected_gates} {
    set fault [format "%d SRAM clock gates on %d SRAMs, %d expected" $gates [llength $srams] $expected_gates]
    if {[llength $misses]} { append fault " (first miss: [lindex $misses 0])" }
    lappend faults $fault
}
if {$gates} { lappend figures [format "%d SRAM clock gates worst %.1f ps at %s" $gates $worst $worst_pin] }

if {$parasitics ne "extracted"} { lappend faults "parasitics estimated, the database is not routed" }

set figure "[join $figures {; }] ($parasitics, $database)"
if {[llength $faults]} { own_result $name FAIL "[join $faults {, }]; $figure" }
own_result $name PASS $figure
