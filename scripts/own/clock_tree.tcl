# Insertion delay, skew and scheduled offsets of core_clk and mac_clk at one corner
# (openroad; OWN_DB, OWN_CORNER slow or fast, OWN_SCHEDULE, OWN_SRAM_GATES, optional OWN_SPEF)
source [file join [file dirname [info script]] own.tcl]
set corner [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : ""}]
set name clock_tree_$corner
if {$corner ni {slow fast}} { own_result $name FAIL "OWN_CORNER must be slow or fast" }
set insertion_limit 350.0
set skew_limit 80.0
set offset_tolerance 15.0
set expected_gates [own_env $name OWN_SRAM_GATES]
if {![string is integer -strict $expected_gates]} { own_result $name FAIL "OWN_SRAM_GATES is '$expected_gates', not a count" }

set database [own_env $name OWN_DB]
own_require $name $database
set sdc [expr {[info exists ::env(OWN_SDC)] ? $::env(OWN_SDC) : "flow/constraints/tss_func.sdc"}]
own_require $name $sdc

# Skew schedule: pin_pattern, target_ps, reason, tab-separated. target_ps is the sink's clock
# arrival minus the mean arrival of its clock's unscheduled sinks (negative is early). The
# pattern is a glob on the full pin name, as in u_ctx_store.u_bank_g*.u_sram.ram/clk.
set schedule_file [expr {[info exists ::env(OWN_SCHEDULE)] ? $::env(OWN_SCHEDULE) : "flow/skew_schedule.tsv"}]
if {![file readable $schedule_file]} {
    own_result $name FAIL "no skew schedule at $schedule_file (columns pin_pattern, target_ps, reason)"
}
set schedule {}
set file [open $schedule_file]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line] || [regexp {^pin_pattern\ttarget_ps\treason} $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || [string trim [lindex $fields 2]] eq ""} {
        own_result $name FAIL "unparsed line $number of $schedule_file: $line"
    }
    lappend schedule $fields
}
close $file

# design at this corner, functional mode, propagated clocks
own_read_corner $name $corner
read_db $database
set ::clock_tree_built 1
own_read_sdc $sdc
set parasitics [own_parasitics $name $database $corner]

set out [open [file join $::own_dir clock_tree_$corner.tsv] w]
puts $out "clock\tpin\tarrival_ps\tscheduled_target_ps\toffset_ps"
set faults {}
set figures {}
set matched [dict create]
set sink_arrivals [dict create]
foreach clock {core_clk mac_clk} {
    if {![llength [get_clocks -quiet $clock]]} { own_result $name FAIL "$sdc defines no $clock" }

    # Sinks are register clock pins and SRAM clock pins
    set arrivals {}
    set macros 0
    set spares 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            own_result $name FAIL "no clock arrival at [get_full_name $pin]"
        }
        if {[get_property [get_cells -of_objects $pin] is_macro] || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
        }
        # A spare flip-flop counts once an ECO has put its CLK on the tree; on its tie it has no clock.
        if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            incr spares
        }
        dict set arrivals [get_full_name $pin] $arrival
        dict set sink_arrivals [own_plain [get_full_name $pin]] [list $clock $arrival]
    }
    if {![dict size $arrivals]} { own_result $name FAIL "no sinks on $clock" }

    # scheduled and free sinks
    set targets {}
    dict for {pin arrival} $arrivals {
        foreach row $schedule {
            lassign $row pattern target
            if {[string match $pattern $pin]} {
                dict set targets $pin $target
                dict incr matched $pattern
                break
            }
        }
    }
    set free [lmap pin [dict keys $arrivals] { if {[dict exists $targets $pin]} continue; dict get $arrivals $pin }]
    if {![llength $free]} { own_result $name FAIL "every $clock sink is scheduled, no reference left" }
    set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set skew [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
    set insertion [tcl::mathfunc::max {*}[dict values $arrivals]]
    set worst_error 0.0
    dict for {pin arrival} $arrivals {
        set target ""
        set offset [expr {$arrival - $mean}]
        if {[dict exists $targets $pin]} {
            set target [dict get $targets $pin]
            set error [expr {abs($offset - $target)}]
            if {$error > $worst_error} { set worst_error $error }
        }
        puts $out [format "%s\t%s\t%.1f\t%s\t%.1f" $clock $pin $arrival $target $offset]
    }

    if {$insertion > $insertion_limit} { lappend faults [format "%s insertion %.0f ps" $clock $insertion] }
    if {$skew > $skew_limit} { lappend faults [format "%s skew %.0f ps" $clock $skew] }
    if {$worst_error > $offset_tolerance} { lappend faults [format "%s offset %.0f ps from target" $clock $worst_error] }
    lappend figures [format "%s %d sinks (%d SRAM, %s%d scheduled) insertion %.0f ps skew %.0f ps offset error %.0f ps" \
        $clock [dict size $arrivals] $macros [expr {$spares ? "$spares spare, " : ""}] [dict size $targets] \
        $insertion $skew $worst_error]
}
close $out

# SRAM clock gates and the insertion delay at the SRAM pins behind them
set out [open [file join $::own_dir clock_tree_${corner}_sram_gates.tsv] w]
puts $out "sram_pin\tgate\tbuffers_to_pin\tclock\tarrival_ps\tmiss"
set gates 0
set misses {}
set gated_arrivals {}
set srams [own_sram_gates]
foreach row $srams {
    lassign $row pin gate buffers miss
    set clock ""
    set arrival ""
    if {[dict exists $sink_arrivals [own_plain $pin]]} {
        lassign [dict get $sink_arrivals [own_plain $pin]] clock arrival
    }
    if {$gate ne "" && $clock ne "core_clk"} {
        set miss "not a core_clk sink"
    }
    if {$gate ne "" && $miss eq ""} {
        incr gates
        lappend gated_arrivals $arrival
    } else {
        lappend misses "$pin: [expr {$gate eq "" ? $miss : "$gate, $miss"}]"
    }
    puts $out [join [list $pin $gate [join $buffers " "] $clock [expr {$arrival eq "" ? "" : [format %.1f $arrival]}] $miss] "\t"]
}
close $out
if {[llength $srams] != $expected_gates || $gates != $expected_gates} {
    set fault [format "%d SRAM clock gates on %d SRAMs, %d expected" $gates [llength $srams] $expected_gates]
    if {[llength $misses]} { append fault " (first miss: [lindex $misses 0])" }
    lappend faults $fault
}
set insertion_gated [expr {$gates ? [tcl::mathfunc::max {*}$gated_arrivals] : 0.0}]
if {$insertion_gated > $insertion_limit} { lappend faults [format "SRAM insertion through a gate %.0f ps" $insertion_gated] }
if {$gates} {
    lappend figures [format "%d SRAM clock gates, insertion at their SRAMs %.0f to %.0f ps" $gates \
        [tcl::mathfunc::min {*}$gated_arrivals] $insertion_gated]
}

foreach row $schedule {
    if {![dict exists $matched [lindex $row 0]]} { lappend faults "schedule row [lindex $row 0] matches no sink" }
}
if {$parasitics ne "extracted"} { lappend faults "parasitics estimated, the database is not routed" }

set figure "[join $figures {; }] ($parasitics, [llength $schedule] schedule rows, $database)"
if {[llength $faults]} {
    own_result $name FAIL "[join $faults {, }]; $figure"
}
own_result $name PASS $figure
