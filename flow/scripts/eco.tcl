# Routed-database ECO: port buffers, slew, setup and hold on the final report's parasitics
source $::env(SCRIPTS_DIR)/load.tcl

# nets that detailed routing found without pin access
# Over kept wires, the router can stop with DRT-1231 on a pin of a net that the ECO left alone
# (the scan enable of a flop, in release_r8). Such a net loses its wire and keeps its guides, and
# the route is run again.
if {[env_var_exists_and_non_empty TSS_ECO_NO_ACCESS]} {
    load_design 5_1_grt.odb 5_1_grt.sdc
    set block [ord::get_db_block]
    set pins [open $::env(TSS_ECO_NO_ACCESS)]
    foreach pin [split [string trim [read $pins]] "\n"] {
        set net [[$block findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        utl::info FLW 974 "[$net getName] unrouted for $pin"
    }
    close $pins
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
    exit
}

source [file join [file dirname [info script]] eco_procs.tcl]
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TSS_FLOW_SDC)

# parasitics of the source's final report
# Extracting in this session would rewrite the wires that it saves (such a database kept a sixth
# of its route lines, and detailed routing over it gave five million markers).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_start.spef
}

proc report_corners {when} {
    foreach corner {slow fast} {
        set setup [get_property [lindex [find_timing_paths -corner $corner -sort_by_slack -group_path_count 1] 0] slack]
        set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
        utl::info FLW 970 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $when $corner $setup $hold]
    }
}
report_corners "routed"

# cells and connections before the ECO
# A cell's master is kept without its Vt, since the kit's Vt flavours of a cell have the same
# pins: a Vt swap keeps its wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} name
    return $name
}
proc net_terms {net} {
    set terms [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $terms]
}
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_terms $net] }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Repair after the stitch can leave a port on the net of the logic behind it (six scan_out
# ports of release_r8 sat on their chain's last flop). Each such port gets a buffer at its pin.
# Clock ports keep their root buffer, and tied outputs their tie cell.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffer [[ord::get_db] findMaster $::env(TSS_SCAN_IN_BUFFER)]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
    if {[llength [lsearch -all -regexp -not $masters {^(BUF|HB)}]] == 0} continue
    if {[llength [lsearch -all -glob $masters TIE*]]} continue
    set stem [string map {[ _ ] ""} [$bterm getName]]
    set inst [odb::dbInst_create $block $port_buffer "${stem}_port_buffer"]
    set port_net [odb::dbNet_create $block "${stem}_port_net"]
    if {[$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
    } else {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $port_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr buffered
    utl::info FLW 971 "[$bterm getName] buffered"
}

# slew, capacitance, setup and hold
# Power recovery runs at the tree only. Tried here on release 2.1's routed database, 32,659 Vt swaps
# and the setup repair after them read +15.0 ps at SS in this session, also with the SPEF read
# again after the swaps, where the result read -16.2 ps on the same SPEF in a session of its own.
repair_design -slew_margin $::env(TSS_ECO_SLEW_MARGIN) -cap_margin $::env(TSS_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TSS_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(TSS_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
# scan inputs: a hold margin of their own (eco_procs.tcl)
tss_scan_hold $::env(TSS_ECO_SCAN_HOLD_MARGIN) $::env(TSS_ECO_SCAN_HOLD_CELL)
set_dont_use [get_lib_cells */HB*]

# clock transition: tree nets over the target are split (eco_procs.tcl)
# This comes after timing repair: the split nets lose their extracted parasitics in this session,
# and repair would judge the tree from pin loads alone. A split moves its far loads' clock by some
# tens of ps, so a second round (TSS_ECO_CLOCK_SLEW_TARGET empty) repairs timing on the routed
# result.
# An empty target (a second round on an ECO variant) leaves the tree as it is.
if {$::env(TSS_ECO_CLOCK_SLEW_TARGET) ne ""} {
    utl::info FLW 978 "[tss_split_clock_nets $::env(TSS_ECO_CLOCK_SLEW_TARGET)] clock nets split"
}
report_corners "repaired"

# legalize only new and resized cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        dict set changed_cells $name 1
    }
}
utl::info FLW 972 "[dict size $changed_cells] cells added, resized or moved (Vt swaps not counted)"

# wires of changed nets
# A net whose pins changed or moved loses its wire, and detailed routing routes it again. Every
# other net keeps its wire, which the router leaves alone in its first iterations.
set changed_nets 0
set removed_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set changed 1 }
    }
    if {!$changed} continue
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed_wires
    }
}
utl::info FLW 973 "$changed_nets nets changed, $removed_wires wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
