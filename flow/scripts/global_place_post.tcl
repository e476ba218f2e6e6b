# After global placement: scan chains by location, then the spare cells in the free sites
source [file join $::env(TSS_ROOT) flow scripts scan_stitch.tcl]
source [file join $::env(TSS_ROOT) flow scripts spare_cells.tcl]
