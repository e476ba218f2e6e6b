# Worst setup slack at each cell's outputs (openroad; ANALYSIS_OUT is the table)
source [file join [file dirname [info script]] load.tcl]

set out [open $::env(ANALYSIS_OUT) w]
puts $out "instance\tslack_ps"
set count 0
foreach cell [get_cells *] {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq ""} continue
    puts $out [format "%s\t%.1f" [string map {\\ {}} [get_full_name $cell]] $worst]
    incr count
}
close $out
puts "analysis: setup slack at the outputs of $count cells"
