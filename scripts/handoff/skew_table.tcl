# Clock latencies and slacks of the paths that an SRAM clock offset would move, at one corner
# (read_block.tcl with the functional SDC, and HANDOFF_OUT)
source [file join [file dirname [info script]] read_block.tcl]
set out [handoff_env HANDOFF_OUT]
set rows {}

# SRAM clock pins
# Latency is the late clock arrival of the rising edge, as in the own clock tree check.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] { get_full_name $cell }]]
if {[llength $srams] != 12} { error "expected 12 SRAMs, found [llength $srams]" }
foreach sram $srams {
    set pin [get_pins $sram/clk]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lappend rows [list latency $clock $sram [format %.1f [get_property $pin arrival_max_rise]] "" ""]
}

# register sinks
foreach clock {core_clk mac_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend rows [list registers $clock [llength $arrivals] [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
        [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
}

# paths, functional data inputs of the registers (D, not the scan input)
set context_srams [get_cells u_ctx_store.bank*.ram.ram]
set picker [get_pins u_picker.*/D]
set paths [list \
    "context read and decide" [list -from $context_srams -to $picker] \
    "context read, any endpoint" [list -from $context_srams] \
    "credit loop" [list -to [get_pins u_picker.port*.picker.credit*/D]] \
    "into u_picker" [list -to $picker] \
    "SRAM address" [list -to [get_pins u_ctx_store.bank*.ram.ram/addr_in*]] \
    "SRAM enable" [list -to [get_pins u_ctx_store.bank*.ram.ram/ce_in]] \
    "SRAM write enable" [list -to [get_pins u_ctx_store.bank*.ram.ram/we_in]] \
    "SRAM write data" [list -to [get_pins u_ctx_store.bank*.ram.ram/wd_in*]] \
]
foreach {name arguments} $paths {
    foreach side {max min} {
        set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no $side path for $name" }
        set end [lindex $ends 0]
        lappend rows [list path $name $side [format %.1f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

handoff_write_rows $out.tsv {kind name item value extra1 extra2} $rows
puts "HANDOFF skew_table $corner: [llength $rows] rows in $out.tsv"
