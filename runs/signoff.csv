name,figure,value
tss,bench_cycles,49637
tss,bench_decisions_per_cycle,1
tss,bench_payload_bytes_per_mac_cycle,16
tss,cell_area_um2,15792.8
tss,core_area_um2,58811.3
tss,die_area_um2,59885.3
tss,excepted_endpoints,2632
tss,exceptions,20
tss,hold_slack_ns,0.00811
tss,max_delays_ns,6.25
tss,period_ns,1.25
tss,power_mw,87.5273
tss,setup_slack_ns,0.017855
tss,synth_cells,104712
tss,timed_endpoints,67542
tss,wire_length_um,1.07016e+06
tss21,bench_cycles,49573
tss21,bench_decisions_per_cycle,1
tss21,bench_payload_bytes_per_mac_cycle,16
tss21,cell_area_um2,16988
tss21,core_area_um2,58811.3
tss21,die_area_um2,59885.3
tss21,excepted_endpoints,2556
tss21,exceptions,20
tss21,hold_slack_ns,0.008072
tss21,max_delays_ns,6.25
tss21,period_ns,1.25
tss21,power_mw,113.24
tss21,setup_slack_ns,0.01643
tss21,synth_cells,107251
tss21,timed_endpoints,67406
tss21,wire_length_um,1.04716e+06
tss_eco,bench_cycles,49573
tss_eco,bench_decisions_per_cycle,1
tss_eco,bench_payload_bytes_per_mac_cycle,16
tss_eco,cell_area_um2,16766.4
tss_eco,core_area_um2,58811.3
tss_eco,die_area_um2,59885.3
tss_eco,excepted_endpoints,2556
tss_eco,exceptions,20
tss_eco,hold_slack_ns,0.007623
tss_eco,max_delays_ns,6.25
tss_eco,period_ns,1.25
tss_eco,power_mw,113.247
tss_eco,setup_slack_ns,0.021076
tss_eco,synth_cells,107536
tss_eco,timed_endpoints,67402
tss_eco,wire_length_um,1.05362e+06
