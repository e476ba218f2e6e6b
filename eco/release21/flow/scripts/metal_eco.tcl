# Metal-only ECO: a gate-level patch of spare types mapped onto the free spare cells of the final
# database. Cells keep their masters and places; only pins change nets, and the changed nets lose
# their wires for the incremental global route and the detailed route that follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal_start.odb 6_0_metal_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(TSS_METAL_PREFIX)

proc fail {message} {
    utl::error FLW 990 $message
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc find_iterm {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { fail "no instance [string range $name 0 [expr {$slash - 1}]]" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { fail "no pin $name" }
    return $iterm
}

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }]
}

# cells before the ECO
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The incremental global route follows every pin change from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# patch netlist
# One statement a line: the module's ports, its wires, cell instances with named pins, and
# assigns of an output port to a wire.
set patch_file [open $::env(TSS_METAL_PATCH)]
set patch_text [regsub -all {//[^\n]*} [read $patch_file] ""]
close $patch_file
set ports [dict create]
set patch_cells [dict create]
set port_alias [dict create]
foreach statement [split $patch_text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^module \S+ \((.*)\)$} $statement -> port_list]} {
        foreach port [split $port_list ,] {
            lassign [string trim $port] direction name
            dict set ports $name $direction
        }
    } elseif {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
        dict set port_alias $left $right
    } elseif {[regexp {^(\w+) (\w+) \((.*)\)$} $statement -> master name pins]} {
        set connections [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\((\w+)\)} $pins] {
            dict set connections $pin $net
        }
        dict set patch_cells $name [dict create master $master pins $connections]
    } elseif {$statement ne "" && $statement ne "endmodule" && ![string match "wire *" $statement]} {
        fail "patch statement not understood: $statement"
    }
}
utl::info FLW 980 "patch: [dict size $patch_cells] cells, [dict size $ports] ports"

# bindings of the patch's ports to the design
set bindings [dict create]
set binding_file [open $::env(TSS_METAL_BINDINGS)]
gets $binding_file
while {[gets $binding_file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line "\t"] port kind object
    if {![dict exists $ports $port]} { fail "binding for $port, which the patch lacks" }
    dict set bindings $port [list $kind $object]
}
close $binding_file
foreach port [dict keys $ports] {
    if {![dict exists $bindings $port]} { fail "patch port $port has no binding" }
}

# free spares by type
# A spare is free while every signal input is on its cluster's tie net and its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)\d+$} [$inst getName] -> column row function]} continue
    if {$function in {tielo tiehi}} continue
    set cluster spare_${column}_${row}
    set is_free 1
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list ${cluster}_tielo ${cluster}_tiehi]} { set is_free 0 }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set is_free 0
        }
    }
    if {$is_free} { dict lappend free [[$inst getMaster] getName] $inst }
}

# fixed points of the patch: the design pins that each port joins
set anchors [dict create]
foreach port [dict keys $bindings] {
    lassign [dict get $bindings $port] kind object
    if {$kind in {net copy cut pin}} {
        dict set anchors $port [centre [[find_iterm $object] getInst]]
    }
}

# wanted place of each patch cell
# Every cell goes to the mean of the ports and cells that it connects to, repeated until the
# places settle; a cell with only internal nets follows its neighbours.
proc net_members {net} {
    global patch_cells port_alias
    set members {}
    dict for {name cell} $patch_cells {
        dict for {pin other} [dict get $cell pins] {
            if {$other eq $net} { lappend members $name }
        }
    }
    return $members
}
proc port_of {net} {
    global port_alias ports
    if {[dict exists $ports $net]} { return $net }
    dict for {port wire} $port_alias {
        if {$wire eq $net} { return $port }
    }
    return ""
}
set places [dict create]
dict for {name cell} $patch_cells { dict set places $name [list 0 0] }
for {set round 0} {$round < 50} {incr round} {
    dict for {name cell} $patch_cells {
        set points {}
        dict for {pin net} [dict get $cell pins] {
            set port [port_of $net]
            if {$port ne "" && [dict exists $anchors $port]} { lappend points [dict get $anchors $port] }
            foreach other [net_members $net] {
                if {$other ne $name} { lappend points [dict get $places $other] }
            }
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# nearest free spare of each cell's type, the cells with the most design pins first
set order [lsort -decreasing -integer -index 1 [lmap name [dict keys $patch_cells] {
    set count 0
    dict for {pin net} [dict get $patch_cells $name pins] {
        set port [port_of $net]
        if {$port ne "" && [dict exists $anchors $port]} { incr count }
    }
    list $name $count
}]]
set chosen [dict create]
foreach entry $order {
    set name [lindex $entry 0]
    set master [dict get $patch_cells $name master]
    if {![dict exists $free $master]} { fail "no free spare $master for $name" }
    set best ""
    foreach inst [dict get $free $master] {
        set reach [distance [centre $inst] [dict get $places $name]]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set chosen $name $best
    utl::info FLW 981 "$name: [$best getName] ([um $best_reach] um from its wanted place)"
}

# the flip-flop of the patch
set flop_name [lindex [dict keys [dict filter $patch_cells script {name cell} {
    string match SDFH* [dict get $cell master]
}]] 0]
set flop [dict get $chosen $flop_name]
set flop_place [centre $flop]

# clock: the nearest leaf net of the clock's tree that no clock gate drives
proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}
proc ungated_leaves {clock} {
    set block [ord::get_db_block]
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    set leaves {}
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue end] net gated
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [is_register $master]} {
                incr sinks
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$gated || [string match ICG* [$master getName]]}]]
                }
            }
        }
        if {$sinks && !$gated} { lappend leaves $net }
    }
    return $leaves
}
proc nearest_net {nets place pin_filter} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![{*}$pin_filter $iterm]} continue
            set reach [distance [centre [$iterm getInst]] $place]
            if {$best eq "" || $reach < $best_reach} {
                set best $net
                set best_reach $reach
            }
        }
    }
    return [list $best $best_reach]
}
proc is_sink_clock {iterm} {
    return [expr {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]}]
}

# scan: the link into the nearest scan flip-flop on the flag's leaf net
# The flag joins between that flip-flop and the one before it in the chain, so the two new links
# see the skew of one leaf net. SI and QN are traced through buffers and inverters only.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc chain_next {net} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[chain_next [$out getNet]] }
            }
        }
    }
    return $found
}
proc chain_port {inst} {
    for {set step 0} {$step < 2000} {incr step} {
        set following [chain_next [[$inst findITerm QN] getNet]]
        if {[llength $following] != 1} { return "" }
        lassign [lindex $following 0] kind object
        if {$kind eq "port"} { return $object }
        set inst $object
    }
    return ""
}

# copy: the net of the same sense behind buffers and inverters nearest to the cells that use it
proc copies {net} {
    set found [list $net]
    set queue [list [list $net 0]]
    set result {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} { lappend result $current }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
            set inst [$iterm getInst]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
                }
            }
        }
    }
    return $result
}

# design nets of the ports
set port_nets [dict create]
set moved_pins {}
set link ""
dict for {port binding} $bindings {
    lassign $binding kind object
    set users {}
    set wire [expr {[dict exists $port_alias $port] ? [dict get $port_alias $port] : $port}]
    foreach name [net_members $wire] { lappend users [centre [dict get $chosen $name]] }
    switch $kind {
        net - cut {
            dict set port_nets $port [[find_iterm $object] getNet]
        }
        pin {
            lappend moved_pins [list $port [find_iterm $object]]
        }
        copy {
            set net [[find_iterm $object] getNet]
            set place [lindex $users 0]
            lassign [nearest_net [copies $net] $place {apply {{iterm} { expr {[$iterm isInputSignal]} }}}] best reach
            dict set port_nets $port $best
            utl::info FLW 982 "$port: [$best getName], a load [um $reach] um from [lindex [net_members $wire] 0]"
        }
        tie {}
        leaf {
            lassign [nearest_net [ungated_leaves $object] $flop_place is_sink_clock] best reach
            dict set port_nets $port $best
            utl::info FLW 983 "$port: [$best getName], a sink [um $reach] um from the flip-flop"
            set flag_leaf $best
        }
        scan_enable {
            set scan_port ""
        }
        chain {}
        default { fail "binding $kind of $port not understood" }
    }
}

# the chain link: the nearest scan flip-flop on the flag's leaf net whose SI comes from another
# flip-flop of a chain on the same clock
set best ""
foreach iterm [$flag_leaf getITerms] {
    if {![is_sink_clock $iterm]} continue
    set next [$iterm getInst]
    if {![string match SDFH* [[$next getMaster] getName]] || $next eq $flop} continue
    set si [[$next findITerm SI] getNet]
    if {$si eq "NULL" || [llength [$si getBTerms]]} continue
    set port [chain_port $next]
    if {![string match scan_out* $port]} continue
    set reach [distance [centre $next] $flop_place]
    if {$best eq "" || $reach < $best_reach} {
        set best $next
        set best_reach $reach
        set best_port $port
    }
}
if {$best eq ""} { fail "no scan flip-flop on [$flag_leaf getName] to link the flag into" }
set link_next $best
set link_net [[$link_next findITerm SI] getNet]
set link_se [[$link_next findITerm SE] getNet]
utl::info FLW 984 "scan: [$link_next getName] ([um $best_reach] um, chain to $best_port) takes the flag's QN on SI; the flag's SI takes [$link_net getName]; SE on [$link_se getName]"
dict for {port binding} $bindings {
    lassign $binding kind object
    if {$kind eq "scan_enable"} { dict set port_nets $port $link_se }
    if {$kind eq "chain" && $object eq "in"} { dict set port_nets $port $link_net }
}

# nets of the patch's own wires
set patch_nets [dict create]
dict for {name cell} $patch_cells {
    dict for {pin net} [dict get $cell pins] {
        if {([dict exists $ports $net] && [dict get $ports $net] eq "input") || [dict exists $patch_nets $net]} continue
        dict set patch_nets $net [odb::dbNet_create $block ${prefix}_$net]
    }
}
# output ports: a moved design pin, or the chain's next SI
dict for {port direction} $ports {
    if {$direction ne "output"} continue
    set wire [expr {[dict exists $port_alias $port] ? [dict get $port_alias $port] : $port}]
    set target [dict get $patch_nets $wire]
    foreach entry $moved_pins {
        lassign $entry moved iterm
        if {$moved ne $port} continue
        $iterm disconnect
        $iterm connect $target
        utl::info FLW 985 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$target getName]"
    }
    if {[dict get $bindings $port] eq {chain out}} {
        [$link_next findITerm SI] disconnect
        [$link_next findITerm SI] connect $target
        utl::info FLW 985 "[$link_next getName]/SI moved to [$target getName]"
    }
}

# edits
# OpenROAD refuses to change a pin of a dont_touch cell, so each chosen spare is released for its
# own edit and protected again after it.
set touched [dict create]
foreach net [dict values $port_nets] { dict set touched [$net getName] $net }
foreach net [dict values $patch_nets] { dict set touched [$net getName] $net }
dict set touched [$link_net getName] $link_net
set used_rows {}
dict for {name cell} $patch_cells {
    set inst [dict get $chosen $name]
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set pin_list {}
    dict for {pin net} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} { dict set touched [$old getName] $old }
        if {[dict exists $patch_nets $net]} {
            set target [dict get $patch_nets $net]
        } elseif {[dict exists $bindings $net] && [lindex [dict get $bindings $net] 0] eq "tie"} {
            set target [$block findNet ${cluster}_tie[lindex [dict get $bindings $net] 1]]
        } else {
            set target [dict get $port_nets $net]
        }
        $iterm disconnect
        $iterm connect $target
        dict set touched [$target getName] $target
        lappend pin_list $pin=[$target getName]
    }
    foreach iterm [signal_iterms $inst] {
        if {[[$iterm getMTerm] getName] ni [dict keys [dict get $cell pins]]} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not in the patch"
        }
    }
    $inst setDoNotTouch $protected
    regexp {_([a-z]+)\d+$} [$inst getName] -> function
    lappend used_rows [list [$inst getName] [[$inst getMaster] getName] $function [lsort $pin_list]]
}

# no cell added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
    fail "$changed cells changed and [expr {[llength [$block getInsts]] - [dict size $cells_before]}] added"
}

# used spares and the amended chain table
set used [open $::env(RESULTS_DIR)/used_spares.tsv w]
puts $used "instance\tmaster\tfunction\tpins"
foreach row [lsort -index 0 $used_rows] {
    lassign $row inst master function pins
    puts $used "$inst\t$master\t$function\t[join $pins " "]"
}
close $used
regexp {(\d+)} $best_port -> chain_index
set table_in [open $::env(TSS_METAL_SCAN_REPORT)]
set table_out [open $::env(RESULTS_DIR)/scan_chains.rpt w]
set amended 0
while {[gets $table_in line] >= 0} {
    if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> chain space1 clock space2 flops rest] && $chain == $chain_index} {
        set line [format "%s%s%s%s%*d%s" $chain $space1 $clock $space2 [string length $flops] [expr {$flops + 1}] $rest]
        incr amended
    }
    puts $table_out $line
}
close $table_in
close $table_out
if {$amended != 1} { fail "chain $chain_index not found once in $::env(TSS_METAL_SCAN_REPORT)" }
utl::info FLW 986 "chain $chain_index gains [$flop getName]"

# wires of the changed nets
set removed 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
utl::info FLW 987 "[dict size $touched] nets changed, $removed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
