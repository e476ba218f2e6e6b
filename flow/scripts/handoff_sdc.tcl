# Stand-alone SDC of one mode, resolved on the final layout
# (openroad; TSS_FINAL_DB, TSS_FINAL_SPEF, TSS_MODE func or shift, TSS_SDC_OUT)
source [file join [file dirname [info script]] .. .. scripts handoff handoff.tcl]
set mode [handoff_env TSS_MODE]
set source_sdc [file normalize flow/constraints/tss_$mode.sdc]
set out_sdc [handoff_env TSS_SDC_OUT]
set database [handoff_env TSS_FINAL_DB]
set spef [handoff_env TSS_FINAL_SPEF]

# both corners in one session
# One file serves SS and FF, so the reference registers of the port budgets are chosen with both
# loaded. Each corner reads the SPEF for itself, since one read for both left fast-corner hold off.
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} {
    foreach file [handoff_liberty $corner] { read_liberty -corner $corner $file }
}
read_db $database
foreach corner {slow fast} { read_spef -corner $corner $spef }

# Objects as the names that a bare timer finds again
proc object_words {word} {
    if {[catch {llength $word} count] || $count == 0} { return $word }
    set groups {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return $word }
        dict lappend groups $type $item
    }
    set parts {}
    dict for {type objects} $groups {
        switch $type {
            Port { set getter get_ports; set names [lmap object $objects { get_full_name $object }] }
            Pin { set getter get_pins; set names [lmap object $objects { get_full_name $object }] }
            Instance { set getter get_cells; set names [lmap object $objects { get_full_name $object }] }
            Net { set getter get_nets; set names [lmap object $objects { get_full_name $object }] }
            Clock { set getter get_clocks; set names [lmap object $objects { get_name $object }] }
            LibertyCell {
                # The library's name changes with the corner, the cell's does not.
                set getter get_lib_cells
                set names [lsort -unique [lmap object $objects { string cat */ [get_name $object] }]]
            }
            default { error "no SDC form for a $type object" }
        }
        set names [lsort -unique $names]
        if {[llength $names] > 4} {
            lappend parts "\[$getter {\n    [join $names "\n    "]\n}\]"
        } else {
            lappend parts "\[$getter {[join $names]}\]"
        }
    }
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[concat [join $parts]\]"}]
}

# Limits, case analysis, derates and exceptions are recorded as the SDC calls them, with their
# source line, and written out from that record with the comment above them. write_sdc would
# merge the exceptions and lose which reason belongs to which.
set recorded {set_max_transition set_case_analysis set_timing_derate set_false_path set_max_delay
    set_min_delay set_multicycle_path set_clock_groups set_disable_timing set_clock_sense set_sense
    set_data_check set_max_time_borrow set_min_pulse_width}
set calls {}
proc record_call {command args} {
    set line 0
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] eq $::source_sdc} {
            set line [dict get $frame line]
            break
        }
    }
    if {!$line} { error "$command was called from outside $::source_sdc" }
    lappend ::calls [list $command $line [lmap word $args { object_words $word }]]
    # OpenSTA reads each frame's command as a list to find the SDC line, so no braces here
    uplevel 1 [concat ::sta::$command $args]
}
foreach command $recorded {
    if {[namespace origin $command] ne "::sta::$command"} { error "$command is not OpenSTA's own" }
    rename ::$command {}
    interp alias {} ::$command {} record_call $command
}

# project constraints
# Sourced rather than read, so that each recorded call knows its line.
set ::clock_tree_built 1
source $source_sdc

# OpenSTA's own commands back
foreach command $recorded {
    rename ::$command {}
    namespace eval :: [list namespace import ::sta::$command]
}

# reference registers
# Sign-off reads one corner a session and names the register nearest the mean there, and OpenSTA
# counts a max delay from that register's late clock arrival and a min delay from its early one.
# One file must name one register for both corners, and OpenSTA keeps one reference pin for each
# port and clock edge. We take the register whose late arrival, and whose early arrival, differ
# from those of sign-off's registers by nearly the same amount at SS and at FF, and move the max
# and the min delays by the mean of those differences.
proc early_late {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock at edge
            if {$at eq $corner && $edge eq "rise"} { dict set times $clock $side [sta::time_sta_ui $time] }
        }
    }
    return $times
}

set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
set references {}
set shifts {}
set clock_notes {}
set reference_error 0.0
foreach clock [lsort [dict keys $sinks]] {
    if {![llength [array names ::clock_arrival::chosen $clock,*]]} continue
    set arrivals {}
    dict for {pin corners} [dict get $sinks $clock] {
        set name [get_full_name $pin]
        foreach corner {slow fast} {
            set times [early_late $pin $corner]
            if {![dict exists $times $clock min] || ![dict exists $times $clock max]} continue
            dict set arrivals $name $corner [list [dict get $times $clock max] [dict get $times $clock min]]
        }
    }

    # sign-off's register at each corner alone: nearest the mean, the first name on a tie
    set targets {}
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set ranked {}
        dict for {name corners} $arrivals {
            if {![dict exists $corners $corner]} continue
            lassign [dict get $corners $corner] late early
            lappend ranked [list [expr {abs(($late + $early) / 2.0 - $mean)}] $name]
        }
        set first [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        dict set targets $corner [list $first {*}[dict get $arrivals $first $corner]]
    }

    set best ""
    set best_error 1e9
    dict for {name corners} $arrivals {
        if {[dict size $corners] != 2} continue
        set offsets {}
        foreach corner {slow fast} {
            lassign [dict get $corners $corner] late early
            lassign [dict get $targets $corner] target target_late target_early
            dict lappend offsets late [expr {$late - $target_late}]
            dict lappend offsets early [expr {$early - $target_early}]
        }
        # a small weight on the move keeps the register near sign-off's own
        set error 0.0
        set move 0.0
        foreach side {late early} {
            lassign [dict get $offsets $side] slow fast
            set error [expr {max($error, abs($slow - $fast) / 2.0)}]
            set move [expr {max($move, abs($slow + $fast) / 2.0)}]
        }
        set cost [expr {$error + 0.02 * $move}]
        if {$best eq "" || $cost < $best_cost} {
            set best $name
            set best_cost $cost
            set best_error $error
            set best_offsets $offsets
        }
    }
    dict set references $clock $best
    foreach side {late early} {
        lassign [dict get $best_offsets $side] slow fast
        dict set shifts $clock $side [expr {($slow + $fast) / 2.0}]
    }
    set reference_error [expr {max($reference_error, $best_error)}]

    set means [lmap corner {slow fast} { format %.1f [mean_clock_arrival $clock $corner] }]
    set note [list "$clock: mean register clock arrival [lindex $means 0] ps at SS, [lindex $means 1] ps at FF"]
    set ours "  reference $best, late and early"
    foreach corner {slow fast} code {SS FF} {
        lassign [dict get $arrivals $best $corner] late early
        lassign [dict get $targets $corner] target target_late target_early
        append ours [format " %.1f and %.1f ps at %s," $late $early $code]
        lappend note [format "  sign-off's own at %s: %s, %.1f and %.1f ps" $code $target $target_late $target_early]
    }
    lappend clock_notes {*}[linsert $note 1 [string trimright $ours ,]]
    lappend clock_notes [format "  input delays moved by %+.2f ps (max) and %+.2f ps (min), output delays the other way, within %.2f ps at both corners" \
        [expr {-[dict get $shifts $clock late]}] [expr {-[dict get $shifts $clock early]}] $best_error]
}

# resolved constraints
set written [file rootname $out_sdc].write_sdc
file mkdir [file dirname $out_sdc]
write_sdc -no_timestamp -compatible -digits 4 $written

# write_sdc's commands, continuation lines joined, with the chosen reference registers
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set old "-reference_pin \[get_pins {[get_full_name $::clock_arrival::chosen($key)]}\]"
    set text [string map [list $old "-reference_pin \[get_pins {[dict get $references $clock]}\]"] $text]
}
set groups {clocks {} ports {} environment {}}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match current_design* $line]} continue
    set command [lindex [regexp -inline {^\S+} $line] 0]
    switch -- $command {
        create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock -
        set_clock_latency - set_clock_transition { dict lappend groups clocks $line }
        set_input_delay - set_output_delay { dict lappend groups ports $line }
        set_driving_cell - set_load - set_input_transition - set_fanout_load { dict lappend groups environment $line }
        default {
            if {$command ni $recorded} { error "write_sdc wrote $command, which this script does not place" }
        }
    }
}

# comment lines above a source line, up to the blank line before its group
set file [open $source_sdc]
set source_lines [split [read $file] \n]
close $file
set shown {}
proc comment_above {line} {
    set comments {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq ""} break
        if {[string match #* $text] && $index ni $::shown} {
            set comments [linsert $comments 0 $text]
            lappend ::shown $index
        }
    }
    return $comments
}

proc put_calls {out commands} {
    foreach call $::calls {
        lassign $call command line words
        if {$command ni $commands} continue
        set comments [comment_above $line]
        if {[llength $comments]} { puts $out "\n[join $comments \n]" }
        puts $out [join [list $command {*}$words]]
    }
}

set layout [file tail [file dirname [file normalize $database]]]
set out [open $out_sdc.tmp w]
puts $out "# tss $mode mode, resolved from flow/constraints/tss_$mode.sdc on layout $layout"
puts $out "# Generated by flow/scripts/handoff_sdc.tcl (make handoff-sdc); do not edit."
puts $out "# It needs no project or sign-off Tcl. Times are in ps and capacitances in fF."
puts $out "set_units -time ps -capacitance fF"

puts $out "\n# clocks"
puts $out [join [dict get $groups clocks] \n]
put_calls $out set_max_transition
put_calls $out set_case_analysis

puts $out "\n# drivers and loads"
puts $out [join [dict get $groups environment] \n]

put_calls $out set_timing_derate
puts $out "# Sign-off times in OCV mode, early and late paths apart, with clock reconvergence removed."
puts $out "set_operating_conditions -analysis_type on_chip_variation"

puts $out "\n# port budgets"
puts $out "# Each budget counts from the mean clock arrival at the block's registers. The delays name a"
puts $out "# reference register whose clock arrives at that mean, so that a timer of the flat block"
puts $out "# adds the latency of each corner. It counts a max delay from the register's late arrival and"
puts $out "# a min delay from its early one. Sign-off names the register nearest the mean at each corner"
puts $out "# alone. This file names one register for both, and moves the delays by its mean difference"
puts $out "# from sign-off's registers: an input delay by minus that difference, an output delay by plus."
foreach note $clock_notes { puts $out "# $note" }
set keyed {}
foreach line [dict get $groups ports] {
    if {![regexp {^(\S+) (\S+) (.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\])$} $line -> command delay rest clock port]} {
        error "unexpected port delay from write_sdc: $line"
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] && $pin ne [dict get $references $clock]} {
        error "port delay of $port counts from $pin, not from the chosen reference register"
    }
    if {![string match "*-add_delay*" $rest] || ![string match "*-reference_pin*" $rest]} {
        error "port delay without -add_delay or -reference_pin: $line"
    }

    # one line for each of min and max, each moved by its side's difference
    set sides [regexp -all -inline -- {-(min|max)\M} $rest]
    if {[llength $sides] == 0} { set sides {-min min -max max} }
    foreach {flag side} $sides {
        set moved [expr {[dict get $shifts $clock [expr {$side eq "max" ? "late" : "early"}]]}]
        set moved [expr {$command eq "set_input_delay" ? $delay - $moved : $delay + $moved}]
        set text [regsub -- {-(min|max)\M } $rest ""]
        set text [string map [list "-add_delay" "-$side -add_delay"] $text]
        lappend keyed [list "$clock $command $port $side" [format "%s %.4f %s" $command $moved $text]]
    }
}
foreach item [lsort -dictionary -index 0 $keyed] { puts $out [lindex $item 1] }

set exceptions [lsearch -all -inline -not -regexp $recorded {^set_(max_transition|case_analysis|timing_derate)$}]
put_calls $out $exceptions
close $out
file rename -force $out_sdc.tmp $out_sdc
puts [format "handoff_sdc: %s, %d recorded calls, %d port delays, within %.2f ps of sign-off's reference arrivals" \
    $out_sdc [llength $calls] [llength $keyed] $reference_error]
