Release 3.0 development runs dev30a and dev30b
==============================================

Two development runs judged the release 3.0 levers on full placements of the
3.0 RTL before any release run. Both ran in a worktree of main at eight
threads, with the flow's own make targets (``make synth floorplan place``,
``make cts``, then the global route step, and for dev30b ``make route`` and
``make final``). Neither is a release run, and neither went through the
routed-database ECO rounds or a whole sign-off.

=======  =====================================================  ==========================================
run      RTL and flow                                           stages
=======  =====================================================  ==========================================
dev30a   the host error flag and the twelve SRAM clock gates    synthesis 246 s, floorplan 141 s,
         (347d125); the tree stage with gated SRAM branches     placement 1,405 s, tree 775 s,
         and the scan re-order (e271e6a), release 2.1's hold    global route 551 s
         repair
dev30b   as dev30a with the 82 flip-flop group gates            synthesis 272 s, floorplan 161 s,
         (266ae6d), the tree-stage follow-ups (9df8934), and    placement 1,703 s, tree 3,142 s,
         hold repair by class with the first power recovery     detailed route and final: see below
         (14e1a68, ``repair_timing -recover_power``)
=======  =====================================================  ==========================================

Tree stage
----------

Figures from each run's 4_2_cts_repair log, on placement parasitics.

==============================================  ===================  ===================  ==================
figure                                          release 2.1 (tree)   dev30a               dev30b
==============================================  ===================  ===================  ==================
setup after repair, SS / FF (ps)                +37.1 / +360.0       +40.2 / +352.8       +2.2 / +338.6
hold after repair, SS / FF (ps)                 +45.5 / +17.2        +48.0 / +19.2        +40.0 / +9.6
hold buffers on scan inputs                     11,162               9,387 (958.0 um2)    172 (17.5 um2)
hold buffers in all                             12,031 (1,227.8)     10,395 (1,060.9)     917 (93.5 um2)
standard-cell area after repair (um2)           16,981               16,820               15,640
SRAM pins against the register mean (ps)        as 2.1               -6.5 to +3.7         -6.4 to +15.9
SRAM gate enable setup at SS (ps)                                    +241.6 or more       +186.4 or more
==============================================  ===================  ===================  ==================

The gated SRAM branches work as planned in both runs: each gate sits beside
its macro, the branch buffer drives the pin with about 38 ps of transition,
and every enable has more than 240 ps of setup slack at SS, because the
enables are decoded from requests (context banks) or registered (payload
banks). The scan re-order alone (dev30a) removed 1,775 scan-input buffers,
since a scan link loses hold against the 20 ps repair margin rather than
against the skew (runs/analysis_r21.rst). With the scan links repaired to a
10 ps margin after a slower Vt on the launch flip-flop (dev30b), 172 scan
inputs keep a buffer, and all hold buffers take 93.5 um2 against 615 um2.

dev30b's power recovery (``repair_timing -recover_power 100`` with a 40 ps
setup margin) took the setup slack at SS from the 40 ps repair margin to
+2.2 ps and left 677 slew and 1 capacitance misses, which the global route
step mended with 1,103 buffers in 582 nets and 512 resized cells, and
1,682 setup endpoints that it repaired again. That step was therefore
replaced before this record (a swap to the next slower Vt on paths with
setup room, followed by setup and slew repair, commit a6411c7), and the new
step has not yet run on a 3.0 placement.

Global route
------------

Neither run overflowed: dev30a used 26.10% of the routing resources and
dev30b 26.11% (``GRT-0096`` reports, 0 overflow on every layer), against
25.9% in release_r8.

What was not run
----------------

The routed-database ECO rounds, the views, a whole sign-off, the own checks
and ``make handoff`` were not run on either layout, so this record gives no
sign-off power, cell area or timing for release 3.0. The spare flip-flops of
mac_clk and ring_clk were still placed by release 2.0's spare script.
