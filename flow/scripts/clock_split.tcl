# RC-bound tree nets split over the built tree (sourced by cts_repair.tcl ahead of the timing repair)
# The repair should see the tree as it will be routed (release20 run 1: two core_clk delay-buffer
# nets reached 135.7 and 130.2 ps at their far loads after routing). The copies are legalized with
# the repair's cells.
#
# A split leaves the driver where it is, and the half it keeps can still be over the target. In
# release 2.0, delaynet_11_core_clk kept 8 of its 11 loads, up to 69 um from the driver, and read
# 104.7 ps after the split against the 100 ps target; routed it read 132.8 ps, and the
# routed-database ECO split it again. The split is therefore repeated on fresh estimates until no
# tree net is over the target.

for {set round 0} {$round < 6} {incr round} {
    set split [tss_split_clock_nets $::env(TSS_CTS_CLOCK_SLEW_TARGET)]
    estimate_parasitics -placement
    utl::info FLW 978 "clock split round $round: $split nets split"
    if {!$split} break
}

# what is left over the target: nets of one load, which a split cannot part
foreach net [tss_tree_nets] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::env(TSS_CTS_CLOCK_SLEW_TARGET)} {
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        utl::warn FLW 1010 [format "%s: %.1f ps at its loads (%d), over the %s ps target" \
            [get_full_name $net] $worst $loads $::env(TSS_CTS_CLOCK_SLEW_TARGET)]
    }
}
