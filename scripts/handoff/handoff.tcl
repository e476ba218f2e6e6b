# Shared procedures of the hand-off scripts (openroad and sta)

# Liberty of one corner (slow or fast): every Vt of the kit and the SRAM view
proc handoff_liberty {corner} {
    set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
    set code [dict get {slow SS fast FF} $corner]
    set files {}
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        foreach vt {LVT RVT SLVT} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x128.lib
    foreach file $files {
        if {![file readable $file]} { error "missing Liberty file $file" }
    }
    return [lmap file $files { expr {[string match *_SEQ_* $file] ? [handoff_clock_gate_fix $file] : $file} }]
}

# The kit's clock gates pass GCLK's fall only "when (ENA) + (!ENA * SE)", and OpenSTA then
# clocks no register behind a gate whose SE is held at 1 (shift mode). We read a run-time copy
# of each SEQ library without that condition, so that those registers are timed as in sign-off.
proc handoff_clock_gate_fix {file} {
    set folder [handoff_env HANDOFF_LIBERTY build/handoff/liberty]
    set copy [file join $folder [file tail $file]]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $file]} { return $copy }
    file mkdir $folder
    set input [open $file]
    set text [read $input]
    close $input
    set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} { error "no clock gate condition found in $file" }
    set output [open $copy.[pid] w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.[pid] $copy
    return $copy
}

proc handoff_env {variable {default ""}} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
    if {$default ne ""} { return $default }
    error "$variable is not set"
}

# Tab-separated rows into a file
proc handoff_write_rows {path header rows} {
    file mkdir [file dirname $path]
    set out [open $path.tmp w]
    puts $out [join $header \t]
    foreach row $rows { puts $out [join $row \t] }
    close $out
    file rename -force $path.tmp $path
}
