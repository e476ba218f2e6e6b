release_r10: clean build with make signoff after the reset fixes
================================================================

``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` ran from a fresh
clone of commit dc44f92 in an empty build folder, started at 18:24:38 and ended at
20:45:29 (2 h 21 min). Against release_r9 the commit changes the RTL in two places
(runs/reset_tests.rst): the ring node decides a response's data and status together, and
the close queue lets an R_RDY in the first cycle of a MAC reset retire the head instead of
the next entry. The testbench gained the reset steps of the specification's Reset tests.
Every back-end stage ran on twelve threads this time, where release_r9 ran them on eight.

Stages
------

================================  ============  ====================================================
stage                             time          result
================================  ============  ====================================================
synthesis                         4 min 0 s     107,149 cells (release_r9: 107,542)
floorplan                         2 min 20 s    54.04% utilization
global placement                  18 min 55 s
resize, detailed placement        6 min 14 s    placement ended 32 min after the start
clock tree and repair             10 min 9 s    setup +40.6 ps SS, hold +44.5 ps SS and +19.5 ps FF
                                                after repair (placement parasitics); 1,314 leaf
                                                groups in the trim, 14 builder delay buffers out
global route                      6 min 35 s    no overflow, 1,258,337 um; 100 setup endpoints
                                                repaired (85 Vt swaps), no hold buffer needed
detailed route                    28 min 22 s   42,882, 6,581, 5,050, 211, 10, 3, 3, 0 markers
fill, final report, GDS           2 min 51 s    setup +6.1 ps, hold +4.4 ps SS, -12.7 ps FF (final
                                                SPEF, read by the ECO)
ECO session                       3 min 0 s     4 scan_out buffers, 1 Vt swap for setup, 6 hold
                                                buffers; 11 cells added, resized or moved; 26 nets
                                                changed, 16 wires removed
ECO detailed route                18 min 55 s   stopped once after 7 min on a pin without access
                                                point (DRT-1231, the SE pin of
                                                ``u_prefetch.g_walker[1].u_walker.target_q[20]``);
                                                that net lost its wire and the route ran again,
                                                46 markers then 0
swap, final report, GDS, views    9 min 51 s    no driver over the 310 ps target
================================  ============  ====================================================

The ECO's repair ended at +24.5 ps setup and +8.1 ps hold on the final SPEF:

::

    [INFO FLW-0970] routed, slow corner: setup 6.1 ps, hold 4.4 ps
    [INFO FLW-0970] routed, fast corner: setup 291.3 ps, hold -12.7 ps
        final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   24.538 |     -292.0 |        0.0 |      0 | u_ctx_store.bank\[2\].ram.ram/addr_in[0]
        final |       0 |       6 |            0 |    +0.0% |   8.066 |   0.000 | u_payload.g_bank[3].u_bank.ram/wd_in[89]
    [INFO FLW-0983] 0 drivers swapped, 0 pins still over 310 ps

Sign-off
--------

``signoff run --record`` on release_eco ended in SIGNOFF PASS, and the own checks all
passed. The summary lines are in ``runs/release_r10/signoff.txt``,
``runs/release_r10/own_checks.txt`` and ``runs/release_r10/clock_slew.txt``, the figures
in ``runs/signoff.csv``. The lock check was not applicable, because the clone lay outside
the project's folder. The bench, gate-level simulation, coverage and mutants ran the new
reset steps.

::

    PASS  bench        17 of 17 items passed, 87 s
    PASS  gatesim      24 of 24 items passed, 758 s
    PASS  slack        36 of 36 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 1179 s
    SIGNOFF PASS tss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============================================  ===================  ===================
figure                                         release_r9           release_r10
=============================================  ===================  ===================
verdict                                        SIGNOFF PASS         SIGNOFF PASS
setup, func SS                                 +20.1 ps             +24.6 ps
setup, shift SS                                +259.3 ps            +268.7 ps
hold, SS / TT / FF                             +38.7 / +22.4 /      +33.8 / +18.4 /
                                               +8.05 ps             +7.63 ps
worst slew, SS                                 0.302 ns             0.299 ns
clock transition, worst tree pin, SS / FF      115.6 / 97.0 ps      121.6 / 83.9 ps
core_clk insertion, SS / FF                    333 / 217 ps         321 / 204 ps
core_clk skew, SS / FF                         59 / 44 ps           45 / 33 ps
mac_clk insertion and skew, SS                 118 / 17 ps          119 / 15 ps
hold buffers                                   7.19% (11,851)       7.24% (11,890)
SLVT                                           9.0%                 10.1%
utilization at the floorplan                   54.16%               54.04%
IR drop, worst rail                            1.66% (VSS)          1.66% (VSS)
power at TT                                    113.1 mW             113.2 mW
line and branch coverage                       99.26 / 98.81%       99.01 / 98.55%
mutants, all / control                         26 of 30 / 15 of 20  26 of 30 / 15 of 20
standard cells                                 120,438              120,059
cell area                                      16,820 um2           16,755 um2
wire length                                    1,061,110 um         1,049,968 um
DRC markers in judged rules                    0                    0
=============================================  ===================  ===================

The worst clock transition is still the root buffer's input (``clkbuf_0_core_clk/A``),
now 121.6 ps at SS, 3.4 ps under the limit; it is driven through the input driver that the
SDC puts on the clock port. core_clk insertion fell by 12 ps at SS, to 321 ps. The mutant
survivors are the same four (3, 18, 21 and 27) and the same five control mutants. Line
and branch coverage fell by a quarter of a point. The two branches in
``rtl/frame_issue.sv`` (lines 311 and 354) that mark a stalled beat for discard when a
flush arrives while the beat pipeline waits were reached by release_r9's bench and not by
this one, whose reset runs now draw different random states. Which step reached them before
was not traced. The other nine uncovered branches are those of release_r9.

``signoff run signoff/tss.toml --release -j 12`` then ran on the same layout from the
project's folder at commit 8f4af93, the release 1.0 commit, which differs from dc44f92 only
in documents, run records and the hand-off SDC script. It ended in SIGNOFF PASS with 29
checks passed, the lock and the comparison of 18 figures with ``runs/signoff.csv`` among
them, in 23 minutes (``runs/release_r10/signoff_release.txt``).

Not checked here: the TT corner's own figures (the own checks read SS and FF).
