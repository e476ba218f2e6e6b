release_r9: clean build with make signoff
=========================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
f77470a (frozen RTL of 7f8c81f) in an empty build folder, started at 12:50:45: synthesis,
floorplan and placement (variant ``base``, twelve threads), clock tree, routing and GDS
(variant ``release``), the ECO on the routed database (``release_eco``), the hand-off views,
then ``signoff run --record`` and the own checks. The back-end stages ran on eight threads,
since ``make signoff`` leaves them at their default (``BACKEND_THREADS``). Against
release_r8 the commit adds the clock transition limit of 125 ps with the SRAM clock
repeaters, the ECO over the kept wires, the resumed-visit and one-bank bench steps, and the
outline goal of the lock.

Stages
------

================================  ============  ====================================================
stage                             time          result
================================  ============  ====================================================
synthesis                         3 min 42 s    107,542 cells
floorplan                         1 min 44 s    54.16% utilization
global placement                  22 min 20 s   the timing-driven repair again most of it
resize, detailed placement        6 min 46 s    placement ended 36 min after the start
clock tree and repair             12 min 38 s   setup +39.3 ps SS, hold +37.4 ps SS and +19.8 ps FF
                                                after repair (placement parasitics); the trim found
                                                the same 1,318 leaf groups and arrivals as
                                                backend_t8 on the placement of release_r8
global route                      9 min 9 s     no overflow, 1,272,855 um; 124 setup endpoints under
                                                the margin repaired, 20 hold buffers
detailed route                    43 min 1 s    41,868, 6,967, 5,510, 198, 9, 4, 4, 0 markers
fill, final report, GDS           3 min 26 s    setup +14.1 ps, hold -11.0 ps SS, -14.5 ps FF (final
                                                SPEF, read by the ECO)
ECO session                       3 min 20 s    6 scan_out buffers, 3 slew buffers, 1 Vt swap for
                                                setup, 29 hold buffers; 39 cells added, resized or
                                                moved; 77 nets changed, 39 wires removed
ECO detailed route                19 min 4 s    135, 2, 0 markers over the kept wires; no DRT-1231
                                                stop this time
swap, final report, GDS, views    10 min 11 s   no driver over the 310 ps target
================================  ============  ====================================================

The clock-tree step fed eight of the twelve SRAM clock buffers through a repeater. On
placement parasitics the SRAM clock pins lay within 16 ps of the register mean (291.6 ps),
with at most 77 ps of slew on a branch:

::

    [INFO FLW-0954] u_payload.g_bank\[3\].u_bank.ram clk at 292.2 ps, target 291.6 ps, fed from clknet_2_0_0_core_clk_regs through a repeater, 59.2 ps slew on the branch
    [INFO FLW-0954] u_ctx_store.bank\[2\].ram.ram clk at 293.2 ps, target 291.6 ps, fed from clknet_leaf_23_core_clk, 77.3 ps slew on the branch

The swap after the ECO's final report found no driver over the 310 ps target, with one
pin still over it and under the 0.32 ns limit:

::

    [INFO FLW-0980] round 0: 0 drivers of nets over 310 ps
    [INFO FLW-0983] 0 drivers swapped, 1 pins still over 310 ps

Sign-off
--------

``signoff run --record`` on release_eco ended in SIGNOFF PASS, and the own checks all
passed. The summary lines are in ``runs/release_r9/signoff.txt`` and
``runs/release_r9/own_checks.txt``, the figures in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 460 s
    PASS  electrical   13 of 13 items passed, 453 s
    PASS  drc          3 of 3 items passed, 1262 s
            note: 51421 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No check missed, so there are no misses by class to list. The lock check was not
applicable, because the clone lay outside the project's folder. ``signoff run
signoff/tss.toml --release -j 6`` then ran on the same layout from the project's folder
at commit 56dc9a3, which differs from f77470a only in documents, run records and the
hand-off scripts. It ended in SIGNOFF PASS with 29 checks passed, the lock and the
comparison of 18 figures with ``runs/signoff.csv`` among them
(``runs/release_r9/signoff_release.txt``). DRC judged the 126 of 630 windows
that sign-off samples.

=============================================  ===================  ===================
figure                                         release_r8_eco       release_r9
=============================================  ===================  ===================
verdict                                        SIGNOFF OPEN         SIGNOFF PASS
setup, func SS                                 +16.2 ps             +20.1 ps
hold, worst (FF)                               +6.6 ps              +8.05 ps
worst slew, SS                                 0.312 ns             0.302 ns
clock transition, worst tree pin, SS / FF      151.8 / 143.8 ps     115.6 / 97.0 ps
                                               (no limit set)       (limit 125 ps)
core_clk insertion, SS / FF                    308 / 202 ps         333 / 217 ps
core_clk skew, SS / FF                         54 / 36 ps           59 / 44 ps
hold buffers                                   7.22%                7.19%
SLVT                                           9.0%                 9.0%
IR drop, worst rail                            1.66%                1.66%
power at TT                                    113.0 mW             113.1 mW
mutants                                        25 of 30 (83.3%)     26 of 30 (86.7%)
standard cells                                 120,484              120,438
=============================================  ===================  ===================

The worst clock transition is now the root buffer's input (``clkbuf_0_core_clk/A``,
115.6 ps at SS), 9.4 ps under the limit. The SRAM branch that reached 152 ps now goes
through a repeater. core_clk insertion rose by 25 ps at SS, to 333 ps on the picker's
registers of port 0, 17 ps under the 350 ps cap. That run's clock-tree step gave the same
arrivals as release_r8's on placement parasitics, so the difference comes from the routed
clock wires; which nets changed was not traced.

Not checked here: the TT corner's own figures (the own checks read SS and FF). The time
of each CI step after the change is in runs/place_time.rst.
