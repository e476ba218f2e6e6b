# Clock wires and SRAM clock gates ahead of the tree

# Clock nets are routed on M5, whose resistance is well below the platform's clock-wire figure.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01

# The tree builder would put each SRAM's clock gate on a macro tree of its own, which clocks the
# SRAMs far ahead of the registers. The gate (the clock gate whose GCLK net drives the macro's clk)
# leaves the tree here with its GCLK still on clk, and sram_clock.tcl hangs it on the register
# tree once that is built.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set gate ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} { utl::error FLW 1020 "[$inst getName]/clk is driven by no clock gate" }
    if {[llength [$net getITerms]] != 2} {
        utl::error FLW 1021 "[$net getName] drives more than [$inst getName]/clk"
    }
    [$gate findITerm CLK] disconnect
    incr gates
}
utl::info FLW 941 "$gates SRAM clock gates held off the tree"
