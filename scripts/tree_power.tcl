# Standard-cell power of a placed database at TT on a sign-off run's workload activity, with
# placement parasitics, for comparing repair settings before routing
# (openroad; POWER_DB, POWER_ACTIVITY, the sign-off run's activity/activity.tcl)
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(POWER_DB)
set ::env(TSS_CONSTRAINTS) [file normalize flow/constraints]
set ::clock_tree_built 1
read_sdc flow/constraints/tss_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01
estimate_parasitics -placement

# Activity by pin name, as the sign-off's power run sets it. A pin that the run did not see (a
# new buffer's) takes the activity propagated from its inputs.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# design_power: internal, switching, leakage and total of the design, then of the sequential,
# combinational, clock, macro and pad groups
set power [sta::design_power [sta::cmd_scene]]
set groups {design sequential combinational clock macro pad}
foreach group $groups {
    set index [expr {4 * [lsearch $groups $group]}]
    puts [format "POWER %s internal %.3f switching %.3f leakage %.4f total %.3f mW" $group \
        {*}[lmap value [lrange $power $index [expr {$index + 3}]] { expr {$value * 1e3} }]]
}
puts [format "POWER standard cells %.3f mW" [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]]
