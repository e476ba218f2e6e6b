# The flat block at one corner in a bare sta: cells and SRAM model, final netlist, a stand-alone
# SDC and the extracted parasitics (HANDOFF_CORNER, HANDOFF_NETLIST, HANDOFF_SDC, HANDOFF_SPEF)
source [file join [file dirname [info script]] handoff.tcl]
set corner [handoff_env HANDOFF_CORNER]
set sdc [handoff_env HANDOFF_SDC]

suppress_msg 1212
foreach file [handoff_liberty $corner] { read_liberty $file }
read_verilog [handoff_env HANDOFF_NETLIST]
link_design tss
read_sdc $sdc
read_spef [handoff_env HANDOFF_SPEF]

# checks as sign-off counts them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
