# Shared procedures of the own sign-off scripts (openroad and sta)

set ::own_dir [expr {[info exists ::env(OWN_DIR)] ? $::env(OWN_DIR) : "build/own"}]
file mkdir $::own_dir

# Prints the one summary line, writes it to build/own/NAME.txt and ends the session
proc own_result {name verdict figure} {
    set line "OWN $name: $verdict $figure"
    puts $line
    set out [open [file join $::own_dir $name.txt] w]
    puts $out $line
    close $out
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc own_require {name path} {
    if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
        own_result $name FAIL "missing input [expr {$path eq {} ? {(none named)} : $path}]"
    }
}

proc own_env {name variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        own_result $name FAIL "$variable is not set"
    }
    return $::env($variable)
}

# Standard cells are every CORE instance except well taps, fill and decap
proc own_is_standard {master} {
    if {[$master isBlock]} { return 0 }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
    return [string match CORE* [$master getType]]
}

proc own_area {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Liberty of one corner: every Vt of the kit, its SRAM view and the macro
proc own_read_corner {name corner} {
    set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
    set code [dict get {slow SS fast FF} $corner]
    set files {}
    # the releases that the platform itself reads
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        foreach vt {LVT RVT SLVT} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x128.lib
    foreach file $files {
        own_require $name $file
        read_liberty $file
    }
}
