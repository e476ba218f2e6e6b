run,stage,core_wns_ps,core_tns_ps,mac_wns_ps,ring_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
flow_r1,global placement,,,,,,0.19,,13707,109157,synthesized 109157 cells; stitching stopped: 22 chains needed against 16 scan ports
flow_r2,detailed placement,17,0,519,754,2.9,0.10,,14728,103376,placed at SS with scan and clock gates; 24 scan ports by parameter; early sign-off PARTIAL with lock/placement/exceptions/constrained/sdc passed
backend_r3,clock tree,1.9,0,465.1,525.7,-72.9,,,16416,121484,placement parasitics with M5 clock wires; 15317 hold buffers (6.8% of cell area); hold misses only on SRAM wd_in (FF); core_clk insertion 442 ps at SS on the SRAM clock pins
backend_r3,global route,3.3,0,,,,0,,,,no overflow (26.3% used); setup -30.3 ps before repair; hold not repaired at this stage
backend_r3,detailed route (stopped),,,,,,0,5065,,,stopped in iteration 6: 5065 markers all on I/O pin nets at the die edges (M4 spacing and rect-only); no routed database
