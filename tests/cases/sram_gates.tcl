# Test database for the clock checks' SRAM clock gates, from a layout without them (openroad)
# usage: IN_DB=... OUT_DB=... [SKIP=N] [OUTSIDE=N] openroad -exit tests/cases/sram_gates.tcl
# Puts an ICGx1 in front of the buffer that drives each macro clk pin, named as the clock_gate
# wrapper names it in sram_256x128. SKIP leaves the Nth macro without a gate, and OUTSIDE names
# the Nth gate outside its macro's wrapper. ENA and SE stay open and the new nets are not routed.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set icg [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set count 0
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr index
    if {[info exists ::env(SKIP)] && $index == $::env(SKIP)} continue

    # the buffer on the macro's clock pin
    set buffer ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "no buffer drives [$inst getName]/clk" }

    set wrapper [regsub {\.[^.]*$} [$inst getName] ""]
    set name $wrapper.u_clock_gate.icg
    if {[info exists ::env(OUTSIDE)] && $index == $::env(OUTSIDE)} { set name u_misplaced_gate_$index }
    set gate [odb::dbInst_create $block $icg $name]
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED

    # gate between the feed and the buffer
    set feed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$gate findITerm CLK] connect $feed
    set gated [odb::dbNet_create $block $wrapper.macro_clk]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    [$buffer findITerm A] connect $gated
    incr count
}
puts "sram_gates: $count gates on $index macros"
write_db $::env(OUT_DB)
