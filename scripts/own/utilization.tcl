# Utilization of the floorplan: standard cells and macros over the core (openroad; OWN_DB)
source [file join [file dirname [info script]] own.tcl]
set name utilization
set target_pct 54.0
set tolerance_pct 1.0

set database [own_env $name OWN_DB]
own_require $name $database
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set standard 0.0
set macros 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macros [expr {$macros + [own_area $master $dbu]}]
    } elseif {[own_is_standard $master]} {
        set standard [expr {$standard + [own_area $master $dbu]}]
    } else {
        set taps [expr {$taps + [own_area $master $dbu]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0 || $standard <= 0} { own_result $name FAIL "no core or no standard cells in $database" }

# Well taps, fill and decap are not part of the design's own area, so they are reported apart.
set utilization [expr {100.0 * ($standard + $macros) / $core_area}]
set figure [format "%.2f%% (cells %.0f + macros %.0f over core %.0f um2; taps %.0f um2 not counted), target %.0f%% within %.0f, %s" \
    $utilization $standard $macros $core_area $taps $target_pct $tolerance_pct $database]
own_result $name [expr {abs($utilization - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}] $figure
