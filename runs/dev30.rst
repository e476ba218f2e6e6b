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

Detailed route, final and a partial sign-off of dev30b
------------------------------------------------------

dev30b went on through ``make route`` (detailed route 51 min, 0 violations,
0 antenna violations) and ``make final`` (218 s), without the ECO rounds.
``signoff run signoff/tss.toml -D layout=dev30b --only
placement,power,parasitics,slack,clocks,electrical,goals -j 8`` then judged
that routed database before any ECO. Its lines::

    PASS  placement    4 of 4 items passed, 40 s
    FAIL  electrical   11 of 13 items passed, 567 s
            fail slew/func/SS: 12 pins over; worst place14021/A 0.3627 ns (at most 0.32), place14022/A 0.3626 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 569 s
    FAIL  slack        33 of 36 items passed, 571 s
            fail setup/func/SS: -0.008335 ns (at least 0), u_picker.port[0].picker.next_xid[2]$_DFF_P_/QN to u_ctx_store.bank[0].ram.ram/addr_in[4]; 20 of 33301 endpoints miss, by 0.05375 ns in all
            fail hold/func/FF: -0.001132 ns (at least 0), u_cpl_queue.cpl_data[17]$_DFFE_PP_/QN to cpl_taken_status[0]$_DFF_P_/D; 2 of 33226 endpoints miss, by 0.001989 ns in all
    PASS  power        5 of 5 items passed, 626 s
    PASS  clocks       22 of 22 items passed, 1377 s
    ERROR goals        3 of 5 items passed, 0 s
            error bench_decisions_per_cycle: this run measured no figure bench_decisions_per_cycle; ...
    figures: die_area_um2=59885 core_area_um2=58811 cell_area_um2=15941 power_mw=87.864 period_ns=1.25 setup_slack_ns=-0.008335 hold_slack_ns=-0.001132

The goals error is the bench's two figures, which this partial run did not
measure. The goals on ``power_mw`` and ``cell_area_um2`` and the outline passed.

These misses are of the kind that the routed-database ECO rounds mend:
release 2.0's routed database read -9.7 ps of setup before its ECO
(runs/release20.rst). The setup miss is the picker's read address into a
context bank, and the worst slew misses are at the inputs of two placement
repair buffers (``place14021``, ``place14022``).

Sign-off's power table (``power/instances.tsv``, TT, workload
``test=workload,seed=1``) gives the first measured figures of the release 3.0
levers. They are an estimate, as every SRAM-dependent figure is, and they
are for a layout before its ECO rounds.

==========================================  ===================  ==============  ==========
figure                                      release 2.1          dev30b          3.0 bar
==========================================  ===================  ==============  ==========
standard-cell power (mW)                    24.74                19.25           22.2
SRAM model's own power (mW)                 28.50                8.62
SRAMs with sign-off's 5 mW each (mW)        88.50                68.62
power at TT on the workload (mW)            113.24               87.86           101.9
standard-cell area (um2, own count)         16,988               15,941          16,140
hold buffers (um2, own count)               1,229.9              93.6            615
==========================================  ===================  ==============  ==========

The cell figure is the sum over the table's standard cells, and the area is
counted by the own checks' rule (taps and fill apart), which gave release
2.1's 16,988 um2 exactly. The SRAM clock gates cut the model's own power by
19.9 mW, against the analysis's 19.2 mW for gates enabled exactly on ``ce``,
and the cells drew 5.5 mW less, against about 5.0 mW expected from the
flip-flop group gates (runs/flop_clock_gates.rst). No lever was split from
the others in this run.

The placement view of dev30b's final database, halved, is
runs/tss_final_dev30b.png (``make picture BACKEND_VARIANT=dev30b``).

What was not run
----------------

The routed-database ECO rounds, the views, a whole sign-off (gatesim,
equivalence, DRC, LVS, IR, crossings among what was left out), the own
checks and ``make handoff`` were not run on either layout, so no figure here
is a release figure. dev30b used ``repair_timing -recover_power``, which the
flow has since replaced (commits a6411c7 and 46df903), and the spare
flip-flops of mac_clk and ring_clk were still placed by release 2.0's spare
script.
