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
    set platform [own_platform]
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

# Parasitics for the loaded database. Returns "extracted" or "estimated". A routed database gets
# signoff's SPEF of its corner (from the run folder OWN_SIGNOFF, build/signoff/tss unless set) when
# that is newer than the database, else our own extraction with
# the platform's RCX rules, which is kept in build/own/parasitics. ASAP7 has one rule set, so the
# slow corner's max RC and the fast corner's min RC come from the same extraction.
proc own_parasitics {name database corner} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {!$routed} {
        source [file join [own_platform] setRC.tcl]
        # Clock wires at M5's resistance, as the tree was built (cts_prepare.tcl). The platform's
        # clock-wire figure put release 3.0's tree 53 ps later at its last sink.
        set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
        estimate_parasitics -placement
        return estimated
    }
    set code [dict get {slow SS fast FF} $corner]
    set spef ""
    if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
        set spef $::env(OWN_SPEF)
        own_require $name $spef
    } elseif {[file tail $database] eq "6_final.odb"} {
        set signoff [expr {[info exists ::env(OWN_SIGNOFF)] && $::env(OWN_SIGNOFF) ne "" ? $::env(OWN_SIGNOFF) : "build/signoff/tss"}]
        foreach candidate [glob -nocomplain $signoff/parasitics/*.spef] {
            if {[regexp -nocase "(^|\[^A-Za-z\])($code|$corner)(\[^A-Za-z\]|$)" [file rootname [file tail $candidate]]]
                && [file mtime $candidate] >= [file mtime $database]} {
                set spef $candidate
            }
        }
    }
    if {$spef eq ""} {
        set spef [file join $::own_dir parasitics [file rootname [file tail $database]].spef]
        if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
            file mkdir [file dirname $spef]
            set rules [file join [own_platform] rcx_patterns.rules]
            own_require $name $rules
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rules
            write_spef $spef.tmp
            file rename -force $spef.tmp $spef
        }
    }
    read_spef $spef
    puts "parasitics: $spef"
    return extracted
}

proc own_platform {} {
    return [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
}

# The SDCs set global variables of their own (name, for one), so ours are put back after reading.
proc own_read_sdc {sdc} {
    set saved {}
    foreach variable [info globals] {
        if {[array exists ::$variable] || ![info exists ::$variable] || $variable in {errorInfo errorCode} || [string match own_* $variable]} continue
        dict set saved $variable [set ::$variable]
    }
    read_sdc $sdc
    dict for {variable value} $saved { set ::$variable $value }
}

# SRAM clock gates: for every macro clock pin, the clock gate in the macro's own wrapper whose GCLK
# drives it through the branch buffers. Gives one row a macro: macro clock pin, gate (or ""),
# buffers from the gate to the pin, and what was found instead of a gate.
proc own_sram_gates {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        if {$pin eq "NULL"} continue
        set wrapper [regsub {\.[^.]*$} [$inst getName] ""]
        set net [$pin getNet]
        set buffers {}
        set gate ""
        set miss ""
        while {$gate eq "" && $miss eq ""} {
            if {$net eq "NULL"} {
                set miss "an unconnected pin"
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" && [llength [$net getBTerms]]} {
                set miss "no gate up to the port [[lindex [$net getBTerms] 0] getName]"
                break
            }
            if {$driver eq ""} {
                set miss "[$net getName], driven by no cell"
                break
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match ICG* $master]} {
                set gate $cell
            } elseif {[string match BUF* $master] && [llength $buffers] < 32} {
                lappend buffers [$cell getName]
                set net [[$cell findITerm A] getNet]
            } else {
                set miss "[$cell getName] ($master)"
            }
        }
        if {$gate ne "" && ![string equal -length [string length $wrapper.] $wrapper. [$gate getName]]} {
            set miss "[$gate getName], a gate outside the wrapper $wrapper"
            set gate ""
        } elseif {$gate ne "" && ![llength $buffers]} {
            set miss "[$gate getName] driving the pin itself, with no branch buffer"
            set gate ""
        }
        lappend rows [list "[$inst getName]/clk" [expr {$gate eq "" ? "" : [$gate getName]}] [lreverse $buffers] $miss]
    }
    return $rows
}

# pin names with the escapes of the netlist taken out, for look-ups across odb and sta
proc own_plain {name} {
    return [string map {\\ {}} $name]
}
