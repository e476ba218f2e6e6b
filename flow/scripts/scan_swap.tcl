# Scan swap: every DFFHQN becomes the SDFH of the same drive and Vt
# odb's swapMaster refuses masters with more pins, and scan_replace crashes on this platform, so we
# rebuild each flop under its own name. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
        utl::error FLW 921 "[$inst getName] ($master) has no scan twin"
    }
}

# The crossing exceptions name flop pins, which die with the flops. We drop every exception that
# touches a register here and read the flow SDC again after the swap, so that they name the scan
# flops.
set registers [all_registers -cells]
set register_pins [get_pins -of_objects $registers]
unset_path_exceptions -from $registers
unset_path_exceptions -hold -from $registers
unset_path_exceptions -to $register_pins
unset_path_exceptions -hold -to $register_pins

foreach entry $flops {
    lassign $entry inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "scan master $scan_name is not loaded"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
read_sdc $::env(TSS_FLOW_SDC)
utl::info FLW 923 "scan swap: [llength $flops] flops now SDFH"
