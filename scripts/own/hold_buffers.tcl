# Hold-buffer area against the standard-cell area and the release's bar (openroad; OWN_DB, OWN_LOGS,
# the flow's log folder, and OWN_HOLD_AREA_UM2)
source [file join [file dirname [info script]] own.tcl]
set name hold_buffers
set limit_pct 10.0
set limit_area [own_env $name OWN_HOLD_AREA_UM2]
if {![string is double -strict $limit_area]} { own_result $name FAIL "OWN_HOLD_AREA_UM2 is '$limit_area', not a number" }

set database [own_env $name OWN_DB]
set logs [own_env $name OWN_LOGS]
own_require $name $database
if {![file isdirectory $logs]} { own_result $name FAIL "missing log folder $logs" }

# stage of the database and the logs up to it
if {![regexp {^([1-6])_} [file tail $database] -> stage]} {
    own_result $name FAIL "[file tail $database] is not named after an ORFS stage"
}
set stage_logs [lsort [glob -nocomplain -directory $logs {[1-6]_*.log}]]
set stage_logs [lmap log $stage_logs { if {[string index [file tail $log] 0] <= $stage} { set log } else continue }]
if {![llength $stage_logs]} { own_result $name FAIL "no stage logs up to stage $stage in $logs" }
foreach {needed_stage log} {4 4_1_cts.log 4 4_2_cts_repair.log 5 5_1_grt.log} {
    if {$stage >= $needed_stage && ![file readable [file join $logs $log]]} {
        own_result $name FAIL "missing [file join $logs $log], a tree or route log that hold repairs are counted from"
    }
}

# What repair_timing said about hold in those logs
set inserted 0
set repairs 0
foreach log $stage_logs {
    set file [open $log]
    while {[gets $file line] >= 0} {
        if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
            incr inserted $count
            incr repairs
        } elseif {[string match "*No hold violations found*" $line]} {
            incr repairs
        }
    }
    close $file
}

# The resizer names each hold buffer hold<N>, so the buffers still in the database are found by name.
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set standard 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![own_is_standard $master]} continue
    set area [own_area $master $dbu]
    set standard [expr {$standard + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            own_result $name FAIL "[$inst getName] is named as a hold buffer but is a [$master getName]"
        }
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$standard <= 0} { own_result $name FAIL "no standard cells in $database" }
if {$inserted > 0 && $hold_count == 0} {
    own_result $name FAIL "the logs report $inserted hold buffers inserted, but no instance named hold<N> is in $database"
}
if {$repairs == 0 && $hold_count > 0} {
    own_result $name FAIL "$hold_count hold<N> instances in $database, but no hold repair in the logs"
}

# An ECO variant carries its sources' repair logs. Without one of them the buffers that it
# inserted would go uncounted, so every hold<N> in the database must be a logged insertion.
if {$hold_count > $inserted} {
    own_result $name FAIL "$hold_count hold<N> instances in $database, but the logs in $logs report only $inserted inserted"
}

set share [expr {100.0 * $hold_area / $standard}]
set proof [expr {$repairs ? "$repairs hold repair runs logged, $inserted buffers inserted" : "no hold repair logged up to stage $stage"}]
set figure [format "%.1f um2 in %d buffers, %.2f%% of %.0f um2 standard-cell area (%s), limits %g um2 and %.0f%%, %s" \
    $hold_area $hold_count $share $standard $proof $limit_area $limit_pct $database]
own_result $name [expr {$share < $limit_pct && $hold_area <= $limit_area ? "PASS" : "FAIL"}] $figure
