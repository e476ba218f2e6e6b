# tss scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

proc ports_of {direction patterns {except {}}} {
    set found {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne $direction} continue
        if {[lsearch -glob $except $name] >= 0} continue
        lappend found $port
    }
    return $found
}

# Clock port behind a clock pin, through the tree, clock gates and any held gate
proc clock_source {pin} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_nets -of_objects $pin]
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} { return [get_full_name $port] }
        set driver ""
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set pin ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver]] {
            if {[get_property $candidate direction] eq "input" && [get_property $candidate name] in {CLK A}} {
                set pin $candidate
            }
        }
        if {$pin eq ""} { return "" }
    }
    return ""
}

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks mac_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock transition
# 125 ps at every pin of the tree, a tenth of the core_clk period and inside the flops'
# characterized clock slews (Symi-TSS specification, Clocks, resets and modes).
set_max_transition -clock_path 125 [all_clocks]

# scan held on
# Shift mode: scan_en = 1 selects SI at every scan flop and opens every clock gate; scan_mode = 1
# is the test setting of the test controls.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its cell delays get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# west edge
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 5000 [ports_of input {cmd_* cpl_* axi_*} axi_rst_n]
set_input_delay {*}$core_edge -min 0 [ports_of input {cmd_* cpl_* axi_*} axi_rst_n]
set_output_delay {*}$core_edge -max 5000 [ports_of output {cmd_* cpl_* axi_*}]
set_output_delay {*}$core_edge -min 0 [ports_of output {cmd_* cpl_* axi_*}]

# east edge
set mac_edge [at_mean_arrival mac_clk]
set_input_delay {*}$mac_edge -max 5000 [ports_of input {mac0_* mac1_*}]
set_input_delay {*}$mac_edge -min 0 [ports_of input {mac0_* mac1_*}]
set_output_delay {*}$mac_edge -max 5000 [ports_of output {mac0_* mac1_*}]
set_output_delay {*}$mac_edge -min 0 [ports_of output {mac0_* mac1_*}]

# north edge
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 [ports_of input ring_* {ring_clk ring_rst_n}]
set_input_delay {*}$ring_edge -min 0 [ports_of input ring_* {ring_clk ring_rst_n}]
set_output_delay {*}$ring_edge -max 5000 [ports_of output ring_*]
set_output_delay {*}$ring_edge -min 0 [ports_of output ring_*]

# south edge: scan chains
# Every chain stays in one clock domain. We trace the clock pin of the register that drives its
# scan_out back to a clock port, through the tree and any clock gate (OpenSTA sees no clock
# behind a gate whose SE is held at 1), and time both of its ports against that clock. A chain
# that is not stitched yet (scan_out tied low) is timed against core_clk at its input only.
set edge_of [dict create core_clk $core_edge mac_clk $mac_edge ring_clk $ring_edge]
foreach port [get_ports scan_out*] {
    set name [get_full_name $port]
    set index [string range $name [expr {[string first "\[" $name] + 1}] end-1]
    set chain_clock ""
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin name] eq "CLK"} { set chain_clock [clock_source $pin] }
    }
    set scan_input [get_ports "scan_in\[$index\]"]
    if {![dict exists $edge_of $chain_clock]} {
        set_input_delay {*}$core_edge -max 5000 $scan_input
        set_input_delay {*}$core_edge -min 0 $scan_input
        continue
    }
    set edge [dict get $edge_of $chain_clock]
    set_input_delay {*}$edge -max 5000 $scan_input
    set_input_delay {*}$edge -min 0 $scan_input
    set_output_delay {*}$edge -max 5000 $port
    set_output_delay {*}$edge -min 0 $port
}

# reset inputs
# The resets are asynchronous to every clock. Each enters at zero delay on the clock of the
# domain that synchronizes it, and the synchronizer bound below limits its path.
set_input_delay 0 {*}$core_edge [get_ports {core_rst_n axi_rst_n}]
set_input_delay 0 {*}$mac_edge [get_ports mac_rst_n]
set_input_delay 0 {*}$ring_edge [get_ports ring_rst_n]

# synchronizers
# Each reset input and every signal from another clock ends on a synchronizer's first stage
# (sync_first). The bound of one core_clk period keeps the Gray pointer bits within one
# source cycle of each other; the second stage absorbs metastability, so hold is not checked.
set sync_first [get_pins -hierarchical *sync_first*/D]
set_max_delay 1250 -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# dual-clock FIFO storage
# A FIFO row is written in one clock and read in the other only after the Gray write pointer has
# passed two stages of the read clock, so the row is stable for at least one core_clk period
# before it is read. Paths from a row into the other clocks are bounded to that period and have
# no hold check. Rows are grouped by the clock that writes them, so that paths within that clock
# (the scan chain through the rows) keep their checks.
set fifo_rows {core_clk {} mac_clk {} ring_clk {}}
foreach cell [get_cells -hierarchical *storage*] {
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
        set source [expr {[get_property $pin name] eq "CLK" ? [clock_source $pin] : ""}]
        if {[dict exists $fifo_rows $source]} { dict lappend fifo_rows $source $cell }
    }
}
dict for {clock rows} $fifo_rows {
    if {![llength $rows]} continue
    set readers [get_clocks [lsearch -all -inline -not {core_clk mac_clk ring_clk} $clock]]
    set_max_delay 1250 -ignore_clock_latency -from $rows -to $readers
    set_false_path -hold -from $rows -to $readers
}

# register ring handshake
# The ring node holds a request's write, address and data registers from before it raises
# reg_req_valid until the register file's answer has been seen through a synchronizer, and the
# register file holds its answer's data and status from before it raises reg_rsp_valid until
# the request falls. Each side reads the other's registers only after its synchronizer has
# passed the valid bit through two stages, so the paths from the request rows into core_clk and
# from the answer rows into ring_clk are bounded to one core_clk period and have no hold check.
# Paths within each row's own clock (the scan chain through the rows) keep their checks.
foreach {pattern reader} {*reg_req_* core_clk *reg_rsp_* ring_clk} {
    set rows {}
    foreach cell [get_cells -hierarchical $pattern] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { lappend rows $cell }
    }
    if {[llength $rows]} {
        set_max_delay 1250 -ignore_clock_latency -from $rows -to [get_clocks $reader]
        set_false_path -hold -from $rows -to [get_clocks $reader]
    }
}
