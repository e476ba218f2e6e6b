# SLVT share of the standard cells (openroad; OWN_DB names the database)
source [file join [file dirname [info script]] own.tcl]
set name vt_mix
set limit_pct 35.0

set database [own_env $name OWN_DB]
own_require $name $database
read_db $database
set block [ord::get_db_block]

# count by flavour, taps, fill, decap and macros left out
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![own_is_standard $master]} continue
    incr cells
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        own_result $name FAIL "[$inst getName] has master [$master getName] of no known Vt"
    }
    dict incr flavours $flavour
}
if {$cells == 0} { own_result $name FAIL "no standard cells in $database" }

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set figure [format "SLVT %.1f%% of %d standard cells (LVT %d, RVT %d, SLVT %d; taps, fill, decap and macros not counted), limit %.0f%%, %s" \
    $share $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $limit_pct $database]
own_result $name [expr {$share <= $limit_pct ? "PASS" : "FAIL"}] $figure
