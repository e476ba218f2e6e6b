run,stage,core_wns_ps,core_tns_ps,mac_wns_ps,ring_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
flow_r1,global placement,,,,,,0.19,,13707,109157,synthesized 109157 cells; stitching stopped: 22 chains needed against 16 scan ports
flow_r2,detailed placement,17,0,519,754,2.9,0.10,,14728,103376,placed at SS with scan and clock gates; 24 scan ports by parameter; early sign-off PARTIAL with lock/placement/exceptions/constrained/sdc passed
backend_r3,clock tree,1.9,0,465.1,525.7,-72.9,,,16416,121484,placement parasitics with M5 clock wires; 15317 hold buffers (6.8% of cell area); hold misses only on SRAM wd_in (FF); core_clk insertion 442 ps at SS on the SRAM clock pins
backend_r3,global route,3.3,0,,,,0,,,,no overflow (26.3% used); setup -30.3 ps before repair; hold not repaired at this stage
backend_r3,detailed route (stopped),,,,,,0,5065,,,stopped in iteration 6: 5065 markers all on I/O pin nets at the die edges (M4 spacing and rect-only); no routed database
flow_r4,detailed placement,47.1,0,485.6,4165.3,3.0,,,14665,102455,pins at wire width; outline on the scan-swapped floorplan (53.7%); RTL of dcf4173
backend_r4,clock tree,9.1,0,,,-12.8,,,,,SLVT tree with skew trim (1479 buffers) and SRAM branches; 12805 hold buffers; hold misses on scan links at FF
backend_r4,global route,1.6,0,,,,0,,,,no overflow (25.5% used)
backend_r4,final (sign-off trial),-46.3,-511.1,,,-20.8,0,0,16272,,routed clean (router and signoff routing); sign-off: 36 setup and 205 hold endpoints (FF) miss; 83 slew pins; 220 M6.W.2 markers on M5-M8 via landings; own checks all pass (core_clk 342 ps insertion and 62 ps skew at SS extracted)
backend_r5,clock tree,-0.2,,,,17.9,,,,,trial of the hold repair with delay cells: 12089 + 45 hold buffers; not routed
flow_r6,detailed placement,12.7,0,466.3,4137.4,3.0,,,14997,105219,frozen RTL 7f8c81f
backend_r6,clock tree,39.7,0,,,18.5,,,,,margins 40 ps setup and 20% slew/cap; skew trim 2012 buffers; 11943 hold buffers; routing stopped for the grid change of backend_r7
backend_r7,global route,40.0,0,,,,0,,,,grid rebuilt with 0.576 um M8 straps on the flow_r6 tree; no overflow (25.9% used)
backend_t8,clock tree,36.5,0,,,19.7,,,,,trial of the pull-in on the placement of commit 4ff5a77: 25 builder delay buffers out; 463 trim buffers; 11900 hold buffers; core_clk sinks 265.8 to 318.5 ps at SS (placement parasitics); not routed
release_r8,detailed placement,16.6,0,444.3,4217.7,2.9,,,15003,105263,make signoff from a clean checkout of de256a8; scan_in ports buffered at the stitch
release_r8,clock tree,36.5,0,,,19.7,,,,,same database as backend_t8
release_r8,global route,41.1,0,,,2.0,0,,,,no overflow (25.9% used); 2 hold buffers
release_r8,final (sign-off),7.6,0,,,-8.2,0,0,16823,120468,SIGNOFF FAIL: 2 slew pins (0.335 ns); 6 scan_out ports unbuffered; shift hold -8.2 ps FF from scan_in[12]; stale pending rows; no runs/signoff.csv; own checks all pass (core_clk 320 ps insertion at SS)
release_r8_eco,ECO and route (sign-off before the swap),16.2,0,,,6.6,0,0,16825,120484,6 scan_out buffers; 2 slew buffers; 3 Vt swaps for setup; 8 hold buffers; block routed again (31 min); sign-off FAIL only on slew: one 72-load net 3.7 ps over 0.32 ns at SS
release_r8_eco,final (sign-off),16.2,0,,,6.6,0,0,16825,120484,SIGNOFF OPEN: 27 passed, mutants open (83.3%); slew worst 0.312 ns after the SLVT swap of place15045; own checks all pass (core_clk 308 ps insertion, 54 ps skew at SS); commit baac648
release_r9,route (before the ECO),14.1,0,,,-14.5,0,0,,,make signoff THREADS=12 of commit f77470a from a fresh clone; SRAM clock repeaters on 8 of 12 branches; detailed route 43 min to 0 markers
release_r9,final (sign-off),20.1,0,,,8.1,0,0,16820,120438,SIGNOFF PASS: 27 passed; ECO over the kept wires (39 cells; 135 markers in the first iteration); clock transition worst 115.6 ps against 125; own checks all pass (core_clk 333 ps insertion and 59 ps skew at SS); 2 h 52 min; commit f77470a
release_r10,route (before the ECO),6.1,0,,,-12.7,0,0,,,make signoff THREADS=12 BACKEND_THREADS=12 of commit dc44f92 from a fresh clone; detailed route 28 min to 0 markers
release_r10,final (sign-off),24.6,0,,,7.6,0,0,16755,120059,SIGNOFF PASS: 27 passed; ECO 11 cells with one DRT-1231 retry; clock transition worst 121.6 ps against 125; own checks all pass (core_clk 321 ps insertion and 45 ps skew at SS); 2 h 21 min; commit dc44f92
release11,final (ECO on the rebuilt release 1.0 database),21.1,0,,,7.6,,,16766,120165,"run 7: make release-1.1 of f102e8b from a fresh clone, stopped at the start of its sign-off; 106 cells added, 11 in-place Vt swaps, 235 nets rerouted, router 0 markers; frozen, equiv, rtl, slack, lvs and electrical passed by hand; own checks pass; views at 5 h 48 min"
release11,final (sign-off),21.1,0,,,7.6,0,0,16766,120165,"run 8: make release-1.1-signoff at bd31a98 on run 7's layout and build folder; SIGNOFF PASS: 29 passed with --record, 30 with --release at a00742b; own checks and make handoff pass; 1 h 0 min"
release20,final (ECO; sign-off stopped),15.1,,,,,,,,122106,"run 1: make signoff of 90c9145 from a fresh clone, THREADS=12; layout and views in 4 h 14 min; 97 spare clusters; after the tree setup +40.8 ps and hold +39.3/+17.6 ps; routed -8.3 ps setup and -0.7 ps hold before the ECO (22 cells, 52 nets), +15.1 ps in the ECO's own timing; router 0 violations; own checks by hand pass; sign-off stopped at the end of the session"
release20,final (two ECO rounds; sign-off),16.6,0,,,8.1,0,0,16988,122205,"run 2: make signoff of 34f7857 (56fd200 from the ECO on) from a fresh clone, THREADS=12; tree stage split 2 clock nets; routed -9.7 ps setup, ECO round 1 (81 cells, 1 net split) and round 2 (8 scan-input delay cells); router 0 violations; layout at 4 h 20 min; SIGNOFF PASS with --record (28 passed) at 87c8042; own checks and make handoff pass; SIGNOFF PASS with --release (29 passed)"
release21,final (metal-only ECO; sign-off),16.4,0,,,8.1,0,0,16988,122205,"runs 1 and 2: make signoff of 1e78764 from a fresh clone, THREADS=12, over two sessions (4 h 53 min of stages); release 2.0 rebuilt byte-identical and its digest matched; ECO in 15 spares, 41 nets, 0 cells changed, router 0 violations; SIGNOFF PASS with --record (29 passed), own checks and make handoff pass; SIGNOFF PASS with --release (30 passed)"
dev21,clock tree (release 2.1 placement),,,,,,,,,,"cae7723 at 4 threads: clock split repeated at 80 ps climbed to clknet_0_core_clk; a scan_out port buffer shared with FIFO logic was moved by the scan re-order (-517.2 ps setup at SS); both fixed (runs/cts_gates_scan.rst)"
r30d,clock tree (release 3.0 placement),40.7,0,,,17.1,,,16879,121687,"9df8934 at 4 threads: gated SRAM branches (pins -9.1 to +12.7 ps from a 312.7 ps register mean at SS, ENA setup +226.5 ps worst), scan chains re-ordered, pull-in held to 80 ps; 10,669 hold buffers (1,088.9 um2); slack from the 4_2_cts_repair log, area and cells from 4_cts.odb without taps and macros"
r30n,clock tree (release 3.0 placement),41.0,0,,,17.4,,,17011,123085,"r30d without the scan re-order: 12,158 hold buffers (1,240.7 um2), 11,377 on scan inputs against r30d's 9,919"
flop_clock_gates,detailed placement,10.4,0,483.7,4070.7,2.2,,,14897,103622,"make synth floorplan place FLOW_VARIANT=base THREADS=4 at 266ae6d with 82 new flip-flop clock gates; 418ed1b's RTL placed the same way: +25.6 ps setup, +2.9 ps hold at FF, 15010 um2, 105382 cells; every new enable at least +318.5 ps at SS (runs/flop_clock_gates.rst)"
flop_clock_gates,global placement (CI),-374.5,-86727.9,513.1,4146.5,,,,,,"make flow-ci-place THREADS=4 at 266ae6d; 418ed1b's RTL with CI's settings: -316.2 ps, -61828.4 ps; worst new enable +50.0 ps from the unbuffered core reset net; make flow-check passes"
dev30a,global route,,,,,48.0,0,,16820,,"347d125 RTL (SRAM clock gates), tree stage of e271e6a at 8 threads: setup +40.2 ps and hold +48.0/+19.2 ps (SS/FF) after the tree repair on placement parasitics; 10,395 hold buffers (1,060.9 um2), 9,387 on scan inputs; SRAM gate enables +241.6 ps or more; global route 26.10% used, no overflow; area at the tree stage"
dev30b,final (partial sign-off before the ECO),-8.3,-53.8,,,-1.1,0,0,15941,,"266ae6d RTL (82 flip-flop group gates), tree stage of 9df8934 and hold by class with recover_power (14e1a68) at 8 threads: 917 hold buffers (93.6 um2); detailed route 0 violations; signoff --only placement,power,parasitics,slack,clocks,electrical,goals: setup -8.3 ps func SS (20 endpoints), hold -1.1 ps FF (2), 12 slew pins over; standard cells 19.25 mW, SRAM model 8.62 mW, 87.86 mW at TT with sign-off's 60 mW (estimate); no ECO rounds"
repair_r1,clock tree,28.3,,,,5.9,,,16063,113442,"release 2.1's placement, first repair changes (scan-link hold margin 10 ps, Vt swaps for hold, recover_power stopped after 2,903 cells); 2,876 hold buffers (293.4 um2); runs/repair_recovery.rst"
repair_r2,clock tree,0.7,,,,8.3,,,15796,111873,"3.0 placement with main's re-order at 4117de3; repair_timing -recover_power over all endpoints left 587 nets over the slew limit and 0.7 ps on a set_max_delay crossing; 854 hold buffers; runs/repair_recovery.rst"
repair_r2b,clock tree,36.7,,,,8.1,,,15903,112106,"3.0 placement, tree repair with the first Vt recovery, which also swapped the clock network's cells; 1,029 hold buffers (104.9 um2); SLVT 2.5%; runs/repair_recovery.rst"
repair_r2b,global route,29.3,,,,3.3,0,,15927,112228,"850 endpoints repaired under the 40 ps setup margin, 3 hold buffers; 18 min 25 s at 4 threads"
repair_r3,clock tree,38.9,,,,15.6,,,16913,122036,"as repair_r2b with the scan-link margin at 20 ps and no Vt swaps (main's repair): 11,017 hold buffers (1,124.4 um2)"
repair_r2c,clock tree,36.1,,,,7.8,,,15875,111834,"3.0 placement, this branch's tree repair (Vt recovery without the clock network); 757 hold buffers (77.2 um2); SLVT 6.5%; own clock_tree check fails as on repair_r3 (core_clk insertion 406 ps, skew 86 ps at SS, estimated); runs/repair_recovery.rst"
repair_r2c,global route,23.5,,,,6.2,0,,15902,111972,"770 endpoints repaired under the 40 ps setup margin, no hold violation at margin 0; 18 min 4 s at 4 threads"
clock,final,,,,,,,0,15971,,"release 3.0 flow on the RTL of 48b27af, no ECO round; 300 skew-trim buffers, 790 hold buffers (80.6 um2) at the tree; router 0 violations; own clock_tree check PASS on our own extraction (core_clk insertion 336 ps, skew 60 ps at SS); timing not read; runs/clock_tree_estimate.rst"
release30_route,clock tree,39.7,,,,9.5,,,,,"release run of 3.0 (layout stages at a9794ea), the flow's timing on placement parasitics; 522 skew-trim buffers, 709 hold buffers (72.4 um2); runs/release30.rst"
release30_route,detailed route,-7.6,,,,-3.2,0,0,15788,108888,"global route 0 overflow; router 0 violations in 26 min 28 s at 12 threads; the flow's timing on its own extraction"
release30_eco1,routed-database ECO,15.1,,,,8.1,,0,,,"ECO round 1: 46 cells added, resized or moved, 93 nets changed; router 0 violations, 0 antenna violations"
release30,routed-database ECO,17.9,,,,8.1,,0,15793,108931,"ECO round 2 (final layout): 1 cell; sign-off at 5cb9f87 SIGNOFF PASS (28 passed with --record): setup +17.9 ps SS func, +197.9 ps shift, hold +8.1 ps FF, power 87.53 mW, 15,793 um2; runs/release30.rst"
