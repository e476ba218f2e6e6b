# Worst hold path to each listed endpoint: clock arrivals, slack and the hold buffers on it (openroad;
# ANALYSIS_ENDPOINTS lists "pin NAME" or "port NAME", ANALYSIS_OUT is the table)
source [file join [file dirname [info script]] load.tcl]

set objects {}
set file [open $::env(ANALYSIS_ENDPOINTS)]
while {[gets $file line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [sta::find_pin $name]}]
    if {$object eq "" || $object eq "NULL"} {
        puts "analysis: no $kind $name"
        exit 1
    }
    lappend objects $object
}
close $file

# Clock arrivals in ps: launch is the early arrival at the start register's clock pin (or, from a
# port, the reference arrival that its input delay counts from), capture the late arrival at the
# end's clock pin, as the hold check sees them. The launch's late arrival is kept too, so that the
# tree's own skew can be told from the derates. Required is capture plus uncertainty and hold time
# (margin), less the reconvergence credit.
proc launch_clock {start first_arrival side} {
    if {[get_property $start is_port]} { return $first_arrival }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} { return [get_property $pin arrival_${side}_rise] }
    }
    return $first_arrival
}

# A path end lives only until the next search, so each is read out before any pin is asked again.
set ends [find_timing_paths -to $objects -path_delay min -group_path_count [llength $objects] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach end $ends {
    set points [get_property $end points]
    set launch [get_property [lindex $points 0] arrival]
    set buffers {}
    set delay 0.0
    set previous $launch
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/Y$} [get_full_name $pin] -> instance]} {
            lappend buffers $instance
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    lappend rows [list [get_property $end endpoint] [get_property $end startpoint] $launch [expr {[$end target_clk_delay] * 1e12}] \
        [expr {[$end data_required_time] * 1e12}] [expr {[$end margin] * 1e12}] [get_property $end slack] $delay [join $buffers ,]]
}

set out [open $::env(ANALYSIS_OUT) w]
puts $out "endpoint\tstartpoint\tlaunch_ps\tlaunch_late_ps\tcapture_ps\tdata_launch_ps\trequired_ps\tmargin_ps\tslack_ps\thold_delay_ps\thold_buffers"
foreach row $rows {
    lassign $row end start launch capture required margin slack delay buffers
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s" [string map {\\ {}} [get_full_name $end]] \
        [string map {\\ {}} [get_full_name $start]] [launch_clock $start $launch min] [launch_clock $start $launch max] \
        $capture $launch $required $margin $slack $delay $buffers]
}
close $out
puts "analysis: [llength $rows] hold paths to [llength $objects] endpoints"
