# Design at one corner with its SDC and parasitics (sourced; ANALYSIS_DB, ANALYSIS_CORNER slow or
# fast, ANALYSIS_SDC, ANALYSIS_SPEF, ANALYSIS_SIGNOFF)
set ::env(OWN_DIR) [file join $::env(ANALYSIS_WORK) own]
source [file join [file dirname [info script]] .. own own.tcl]

foreach variable {ANALYSIS_DB ANALYSIS_SDC ANALYSIS_SPEF} {
    if {![file readable $::env($variable)]} {
        puts "analysis: missing $variable $::env($variable)"
        exit 1
    }
}

# Liberty as own_read_corner reads it, but with sign-off's copy of a file where the run keeps one.
# Its SEQ copy drops the when condition of the ICG clock arc; with the kit's own file, scan_en held
# at 1 in shift stops the clock at every gate and the gated flip-flops have no clock arrival.
set platform [own_platform]
set code [dict get {slow SS fast FF} $::env(ANALYSIS_CORNER)]
set libraries {}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach vt {LVT RVT SLVT} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release
    }
}
# the SRAM view last, since the first library read sets the units (ps and fF) that the SDC uses
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
    set copy [file join $::env(ANALYSIS_SIGNOFF) liberty [string trimleft [file normalize $library] /]]
    read_liberty [expr {[file readable $copy] ? $copy : $library}]
    if {[file readable $copy]} { puts "analysis: sign-off's copy $copy" }
}

read_db $::env(ANALYSIS_DB)
set ::clock_tree_built 1
own_read_sdc $::env(ANALYSIS_SDC)
read_spef $::env(ANALYSIS_SPEF)
