# Worst slacks and port slacks of a stand-alone SDC in a bare sta at one corner
# (read_block.tcl, and HANDOFF_OUT)
source [file join [file dirname [info script]] read_block.tcl]
set out [handoff_env HANDOFF_OUT]

# worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 2 > $out.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $out.hold.rpt

# slack at each port that a budget reaches
set rows {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set values {}
    foreach property {slack_max slack_min} {
        set value [get_property $object $property]
        lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "-"}]
    }
    lappend rows [list $port $direction {*}$values]
}
handoff_write_rows $out.ports.tsv {port direction setup_ps hold_ps} $rows
file delete $out.ports.rpt
foreach side {max min} {
    report_checks -from [all_inputs] -path_delay $side -format full_clock_expanded -digits 2 >> $out.ports.rpt
    report_checks -to [all_outputs] -path_delay $side -format full_clock_expanded -digits 2 >> $out.ports.rpt
}

# clock arrival at the reference registers of the port budgets
set file [open $sdc]
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
set rows {}
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lappend rows [list $clock $name {*}[lmap property {arrival_max_rise arrival_min_rise} { format %.2f [get_property $pin $property] }]]
}
handoff_write_rows $out.references.tsv {clock pin late_ps early_ps} $rows

# constraint coverage as OpenSTA sees it
check_setup -verbose > $out.check_setup.rpt
set file [open $out.check_setup.rpt]
set findings [llength [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]]
close $file

set line [format "%s %s setup %.2f ps hold %.2f ps check_setup %d lines" [file rootname [file tail $sdc]] $corner $setup $hold $findings]
set file [open $out.txt w]
puts $file $line
close $file
puts "HANDOFF $line"
