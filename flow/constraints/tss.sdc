# tss constraints for the implementation flow: functional clocks, scan controls left free
set ::tss_scan_free 1
source $::env(TSS_CONSTRAINTS)/tss_func.sdc

# scan controls
# scan_en and scan_mode change only between shift and capture. The flow leaves them free, so that
# it times and repairs the shift paths and the functional paths together. They enter at zero delay
# and are bounded to half the shift period without a hold check.
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports {scan_en scan_mode}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
