release11: the release 1.1 ECO on release 1.0's database (development runs)
===========================================================================

Release 1.1 changes two behaviours of release 1.0 as a functional ECO on its routed
database (Symi-TSS specification, AXI reads and Scan): intake refuses a descriptor whose host
address plus length passes 2^40, and the twelve SRAM enables are held while ``scan_en`` is
high. These runs developed the ECO stage (``make patch-layout``) on release_r10's final
database (``release_eco``, the database that ``make signoff`` rebuilds from the unchanged 1.0
sources) and judged it with ``signoff/tss_eco.toml``. Runs 1 to 6 are development runs on
that database. Run 7 is ``make release-1.1`` from a fresh clone with an empty build folder,
which rebuilt release 1.0 and made the ECO and was stopped at the start of its sign-off; run 8
is that sign-off, on run 7's layout in the same clone and build folder, in the next session,
with ``signoff run --release`` after it. Release 1.1 is signed off from runs 7 and 8, which
are not one uninterrupted run of the target (run 8 says why).

The patch
---------

The patch is defined by its boundaries, with every cell and net named ``eco11_*``:

* The range check (``eco/layout/range_check.sv``, mapped by Yosys and ABC to SLVT cells at
  SS with a Han-Carlson carry tree, ``make patch-cells``, 82 cells) reads the QN outputs of intake's command register (host
  address bits 39 to 6, length) and the net that says the weight field is 0. In the 1.0
  netlist one ``AND4x1`` reads all four weight bits, and its output feeds only the next state
  of the phase register. The range check takes over that net's loads and drives them with
  "weight is 0 or the exchange passes 2^40", so a descriptor past the top is refused as one
  with a bad field, in every state and every encoding of the phase register.
* At each SRAM's ``ce_in`` an ``AND2x2`` in SLVT of the old enable and an inverted scan
  enable, from an ``INVx1`` in SLVT that taps the nearest buffer of the scan-enable tree.
  24 cells.

``flow/scripts/patch_add.tcl`` adds them to the 1.0 final database, starts each gate at its
SRAM pin and each range-check cell at the mean of its neighbours' pins, legalizes the new
cells with every other cell locked, and removes the wires of the nets whose pins changed.
Global routing then routes those nets incrementally, and the flow's detailed routing routes
them over the kept wires. ``patch_repair.tcl`` reads the extracted parasitics, swaps Vt in
place for setup and adds buffers for hold, with every placed cell held, where a path is
below its margin. Fill, the final report, release 1.0's slew Vt swap and the GDS follow.

Runs
----

======  ==================================================================================
run     result
======  ==================================================================================
1       The range check drove only the one-hot bits. Routed, setup +21.0 ps and hold
        +7.8 ps, and everything else passed, but ``equiv`` failed: ``4 of 15670
        registers' next states differ from the synthesised netlist: u_intake.phase[2],
        _194038_, _194037_, _194036_``, and ``rtl`` found ``u_intake.cmd_ready`` and
        ``u_ring.final_status[0]`` differing from the RTL. The three unnamed flops hold the
        phase as a code (CHECK 100, READ 010, REFUSE 101, read from the 1.0 netlist by
        evaluating their next-state logic), so a descriptor past 2^40 left them at READ.
        Gate simulation did not show it. Fix: the code flops join the boundary.
2       With the code flops in, ABC folded the late old next state of READ into the compare,
        five gates deep: setup -212.5 ps at SS into ``u_intake.phase[4]`` and the code
        flops (1,668 ps arrival against 1,456 ps required). repair_timing's Vt move then
        crashed in the global router's callback. Fix: the old next states pass one placed
        gate each (``AND2x2`` or ``AO21x2`` in SLVT, written as cells in the patch), and
        the Vt swap became a loop of ``replace_cell`` on the data paths below the margin
        (on run 2's database it brought setup from -212.5 ps to -14.3 ps in five rounds).
3       The old next states passed one placed gate each, and setup came out at +21.1 ps
        and hold at +7.6 ps. ``equiv`` still failed, on 2 of 15,670 registers
        (``u_intake.phase[2]`` and ``_194037_``, the READ bit of each encoding), while
        ``rtl``, gate simulation and every other check passed. Equivalence compares next
        states over every register value, and in states the phase register never reaches
        (two one-hot bits at once) "old READ next state and not refused" differs from the
        synthesis of the patched RTL. Fix: the patch moved to the one net through which the
        field checks reach the phase register (weight 0), so the phase logic itself is
        unchanged and sees a bad field.
4       The weight-0 patch. ``equiv`` and ``rtl`` passed (run on the database before detailed
        routing, with the same netlist), but the range check now sat on the path from the
        command register through the field checks to the phase register: -375.5 ps at SS
        routed, into ``_194036_``, and -27.3 ps after two rounds of Vt swaps (36 cells). The
        compare's carry rippled through 15 cells from ``u_intake.in_wr_data[54]`` (620 ps),
        ahead of 370 ps of 1.0 logic.
5       The same patch mapped to SLVT. Stopped after the placement: the carry was the same
        chain, so only the Vt had changed, which run 4's swaps had already given.
6       The compare's carry built as a Han-Carlson tree (Yosys ``+/choices/han-carlson.v``):
        alone, 284 ps from inputs to output at SS in SLVT against 432 ps with the ripple
        carry, for 82 cells against 71. Placed, before routing: -80.3 ps at SS (run 5:
        -275.3 ps). The run stopped in routing or repair when its machine was shut down,
        and its build folder was lost with the machine.
7       Run 6's patch, inside ``make release-1.1`` from a fresh clone of commit f102e8b
        with an empty build folder, on a rebuilt release 1.0 database. Routed, setup
        -14.1 ps at SS; one round of 11 Vt swaps gave +21.1 ps, the context SRAM enable
        path, with hold +7.6 ps at FF and no hold buffer. The target was stopped at the
        start of its sign-off, 5 h 52 min in (below).
8       The end of ``make release-1.1`` (``make release-1.1-signoff``) on run 7's layout, in
        its clone at commit bd31a98 and its build folder, in the next session: SIGNOFF PASS
        with ``--record``, every own check and ``make handoff`` passed; then ``signoff run
        --release`` at commit a00742b, SIGNOFF PASS (below).
======  ==================================================================================

Run 7: the release run, stopped before its sign-off
---------------------------------------------------

``make release-1.1 THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` ran from a fresh
clone of commit f102e8b in an empty build folder, with the lock beside the clone, starting at
06:02:08 UTC. This machine (15 cores, Intel Xeon at 2.0 GHz) ran every stage 1.8 to 2.7 times
slower than the one that built release_r10, so the target could not end inside the session:
it was stopped at 11:54, when its sign-off run had just started, and the checks listed below
were run by hand on its layout. Release 1.1 therefore has no release run yet.

================================  ============  ====================================================
stage                             ended (UTC)   result
================================  ============  ====================================================
synthesis                         06:10         7 min 21 s (release_r10: 4 min 0 s)
global placement                  06:51         35 min 4 s (release_r10: 18 min 55 s)
placement                         07:04
clock tree and repair             07:29         setup +40.6 ps, hold +44.5 ps SS, +19.5 ps FF, as
                                                release_r10
global route                      07:47         17 min 56 s; 100 endpoints, 85 Vt swaps, as
                                                release_r10
detailed route                    09:04         1 h 16 min 32 s (release_r10: 28 min 22 s)
release 1.0's ECO                 10:31         setup +6.1 ps, hold -12.7 ps FF before it; 11 cells,
                                                26 nets; one DRT-1231 retry on the same pin as
                                                release_r10 (``target_q[20]`` SE)
synthesis of the patched copy     10:41         107,548 cells
patch and global route            10:46         106 cells, 186 nets
detailed route of the patch       11:17         31 min; 1,352, 136, 78 and 0 markers
repair, swap, reports, GDS        11:42         11 Vt swaps, no hold buffer, no slew swap
views                             11:50
================================  ============  ====================================================

Release 1.0's final database came out as release_r10's: the patch session reads it and prints
the same figures as release_r10's run record (setup +24.6 ps at SS, hold +7.6 ps at FF, the
context enable path at +42.8 ps).

::

    [INFO FLW-0990] release 1.0, slow corner: setup 24.6 ps, hold 25.3 ps
    [INFO FLW-0990] release 1.0, fast corner: setup 291.3 ps, hold 7.6 ps
    [INFO FLW-0991] release 1.0: context SRAM enable at SS 42.8 ps (u_picker.port[0].picker.next_held$_SDFF_PN0_/QN to u_ctx_store.bank[0].ram.ram/ce_in)
    [INFO FLW-1009] weight 0 is _071367_, from _138499_ (AND4x1_ASAP7_75t_SL)
    [INFO FLW-0997] range check: 82 cells
    [INFO FLW-1000] 106 cells placed, largest move from the starting place 1.8 um
    [INFO FLW-1002] cells: 106 added, 0 swapped in place, 0 moved, 0 removed
    [INFO FLW-1004] 186 nets rerouted
    [INFO FLW-0990] routed, slow corner: setup -14.1 ps, hold 25.7 ps
    [INFO FLW-0990] routed, fast corner: setup 290.9 ps, hold 7.6 ps
    [INFO FLW-0991] routed: context SRAM enable at SS 21.1 ps (u_picker.port[0].picker.next_held$_SDFF_PN0_/QN to u_ctx_store.bank[0].ram.ram/ce_in)
    [INFO FLW-1008] setup round 0: 20 cells on paths below 5 ps, 11 swapped
    [INFO FLW-1008] setup round 1: 0 cells on paths below 5 ps, 0 swapped
    [INFO FLW-1006] worst hold 7.6 ps, margin 5 ps
    [INFO FLW-0990] repaired, slow corner: setup 21.1 ps, hold 25.7 ps
    [INFO FLW-0990] repaired, fast corner: setup 290.9 ps, hold 7.6 ps
    [INFO FLW-0991] repaired: context SRAM enable at SS 21.1 ps (u_picker.port[0].picker.next_held$_SDFF_PN0_/QN to u_ctx_store.bank[0].ram.ram/ce_in)
    [INFO FLW-0983] 0 drivers swapped, 0 pins still over 310 ps

The Han-Carlson range check took the routed miss from run 4's -375.5 ps to -14.1 ps, and 11
Vt swaps on the phase path closed it. The enable gate cost the worst context enable path
21.7 ps (+42.8 to +21.1 ps at SS), inside the plan's 25 to 40 ps for a two-input gate, and that
path is now the block's worst.

Checks run by hand on run 7's layout
------------------------------------

After the target was stopped, a part of the ECO's sign-off ran on its layout from the clone's
folder (``runs/release11/signoff_part.txt``), and the own checks beside it
(``runs/release11/own_checks.txt``):

::

    PASS  size         2 of 2 items passed, 110 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  placement    4 of 4 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  frozen       6 of 6 items passed, 576 s
    PASS  lvs          7 of 7 items passed, 752 s
    PASS  parasitics   3 of 3 items passed, 830 s
    PASS  electrical   13 of 13 items passed, 830 s
    PASS  slack        36 of 36 items passed, 834 s
    PASS  corners      11 of 11 items passed, 835 s
    PASS  rtl          7 of 7 items passed, 1546 s
    ERROR goals        5 of 7 items passed, 0 s

``goals`` errs on its two bench figures only, because ``bench`` was left out of ``--only``;
die area (59,885 of 59,890 um2), cells added (106 of 120), nets rerouted (235 of 279), setup
(+21.08 ps, at least -15.5) and hold (+7.62 ps, at least -32.4) passed. The frozen check's
figures: 106 cells added, 0 removed, 11 resized (the Vt swaps), 0 moved, 235 nets rerouted
(the patch's 186 and 49 neighbours that detailed routing moved). ``rtl`` notes that 24 of
49,565 compare points (``quantum_q`` bits of the walkers) rest on 20,000 random cycles. Every
own check passed, the scan shift check with 0 SRAM accesses in shift.

=============================================  ===================  ===================
figure                                         release_r10          run 7 (release11)
=============================================  ===================  ===================
setup, func SS                                 +24.6 ps             +21.1 ps
setup, shift SS                                +268.7 ps            +268.7 ps
hold, SS / TT / FF                             +33.8 / +18.4 /      +33.8 / +18.5 /
                                               +7.63 ps             +7.62 ps
placed standard cells                          120,059              120,165
cell area                                      16,755 um2           16,766 um2
core_clk insertion, SS / FF (own check)        321 / 204 ps         321 / 204 ps
core_clk skew, SS / FF (own check)             45 / 33 ps           45 / 33 ps
clock transition, worst tree pin, SS / FF      121.6 / 83.9 ps      121.6 / 83.9 ps
hold-buffer area (own check)                   7.24%                7.24%
SLVT share (own check)                         10.1%                10.2%
utilization at the floorplan (own check)       54.04%               54.04%
SRAM accesses in shift (own scan shift check)  7,669                0
=============================================  ===================  ===================

Not run on run 7's layout: ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``crossings``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``lock`` and ``record``, and with them the power,
IR-drop and DRC figures. The patched copy's design, bench, coverage and mutants ran in the
shared build folder (runs/eco_bench.rst). ``make handoff`` on release11's views ran after the partial sign-off and passed
(``runs/release11/handoff.txt``): the stand-alone SDCs within 0.39 ps of sign-off's slacks,
and the early and late models of release11 with 0 port checks optimistic by more than 2 ps
at SS and FF (5,598 slacks compared a corner).


Run 8: the sign-off of run 7's layout, and the release
------------------------------------------------------

Run 7's clone and build folder (``/var/cache``, outside the repository) were still on the
machine in the next session. The clone was brought to commit bd31a98 with ``git pull``. That
commit differs from f102e8b in the bench step ``desc_fill`` (``eco/04_desc_fill.patch``, two
bench files of the patched copy), in ``make release-1.1-signoff`` (the end of ``make
release-1.1`` as a target of its own, with the same commands), in the run records and in the
README. No file of the RTL, of the 1.0 flow or of the ECO stage changed. In the clone, from
14:01:06 to 15:01:15 UTC on 2026-12-26::

    make eco-design
    make patch-synth THREADS=12
    make release-1.1-signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record

``make eco-design`` wrote the copy's design file again, now with ``desc_fill``.
``patch-synth`` gave a netlist byte for byte equal to run 7's (sha256 9724d3f3 of
``1_2_yosys.v``). No layout stage ran: the sign-off, views, own checks and hand-off read run
7's ECO database, parasitics and GDS. The release run of 1.1 is therefore runs 7 and 8
together, in one clone whose build folder started empty. It is not one uninterrupted ``make
release-1.1``. On this machine the whole target takes about 6 h 50 min (5 h 48 min to the
ECO's views in run 7, 1 h 0 min for run 8's part). With ``--release`` (49 min) after it and
the record to write, that does not fit the six hours in which a session's work has to land.

Sign-off, 14:08 to 15:01 UTC, with ``--record`` (``runs/release11/signoff.txt``)::

    PASS  frozen       6 of 6 items passed, 596 s
    PASS  gatesim      24 of 24 items passed, 1931 s
    PASS  mutants      2 of 2 items passed, 2501 s
    PASS  drc          3 of 3 items passed, 2619 s
    PASS  rtl          7 of 7 items passed, 2892 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tss_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: 106 cells added, 0 removed, 11 resized (the Vt swaps), 0 moved,
235 nets rerouted; ports, placement, pins, pin order, outline and clock tree 0 changes. The
goals: cells added 106 (at most 120), nets rerouted 235 (at most 279), setup +0.021076 ns (at
least -0.0155), hold +0.007623 ns (at least -0.0324), die area 59,885 um2 (at most 59,890),
1 decision per core cycle and 16 payload bytes per mac cycle. Mutants: 27 of 30 caught (3,
18 and 27 survive; 10, 20 and 21 set aside by the tool's rule and redrawn), control 15 of
20. Coverage 99.26% of lines and 98.81% of branches. DRC: 0 markers in the judged rules on
126 of 630 windows, 52,219 in the 15 rules that stock blocks break too. The 16 recorded
figures went into ``runs/signoff.csv`` (commit a00742b).

The own checks ran beside the sign-off, 14:08 to 14:24, and all passed
(``runs/release11/own_checks.txt``), the scan shift check with 0 SRAM accesses in shift. The
views ran beside it too (14:08 to 14:17). ``make handoff`` then passed, but it had reused the
stand-alone SDCs and the early and late models that the session before wrote on the same
layout, since its steps skip a result that exists. It ran again from 15:01 to 15:20 with
those removed and passed (``runs/release11/handoff.txt``): the stand-alone SDCs within 0.39
ps of sign-off's slacks, the models with 0 port checks more than 2 ps optimistic at SS and FF.
The four models it wrote are byte for byte those it had reused. Since commit 3269efc, ``make
handoff`` keeps a hash of its inputs and makes every step again when they change.

``signoff run signoff/tss_eco.toml -D layout=release11 -D start=release_eco --release -j 12``
then ran on the same layout from the clone's folder at commit a00742b, which adds the recorded
figures to ``runs/signoff.csv``, with the lock beside the clone, from 15:02 to 15:52 UTC
(``runs/release11/signoff_release.txt``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 2593 s
    PASS  drc          3 of 3 items passed, 2616 s
    PASS  rtl          7 of 7 items passed, 3024 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tss_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is commit a00742b. Later commits change the README, the run records and the
rule by which ``make handoff`` decides to make its steps again.

===============================================  ===================  ===================
figure (README tables)                           release_r10          release11 (runs 7, 8)
===============================================  ===================  ===================
verdict                                          SIGNOFF PASS         SIGNOFF PASS
setup, func SS                                   +24.6 ps             +21.1 ps
setup, shift SS                                  +268.7 ps            +268.7 ps
hold, SS / TT / FF                               +33.8 / +18.4 /      +33.8 / +18.5 /
                                                 +7.63 ps             +7.62 ps
context SRAM ``ce_in`` path, setup at SS         +42.8 ps             +21.1 ps
core_clk insertion, SS / FF (own check)          321 / 204 ps         321 / 204 ps
core_clk skew, SS / FF (own check)               45 / 33 ps           45 / 33 ps
mac_clk insertion and skew, SS (own check)       119 / 15 ps          119 / 15 ps
scheduled offsets                                none scheduled       none scheduled
clock transition, worst tree pin, SS / FF        121.6 / 83.9 ps      121.6 / 83.9 ps
hold-buffer area (own check)                     7.24% (11,890)       7.24% (11,890)
SLVT share (own check)                           10.1%                10.2%
utilization at the floorplan (own check)         54.04%               54.04%
die                                              59,885 um2           59,885 um2
IR drop, worst rail                              1.66% (11.6 mV)      1.66% (11.6 mV)
worst slew, SS                                   0.2993 ns            0.2993 ns
DRC markers in judged rules; router markers      0; 0                 0; 0
line and branch coverage                         99.01 / 98.55%       99.26 / 98.81%
mutants, all / control                           26 of 30 / 15 of 20  27 of 30 / 15 of 20
decisions per core cycle, bytes per mac cycle    1.000, 16.000        1.000, 16.000
power at TT (estimate)                           113.2 mW             113.2 mW
SRAM accesses in shift (own scan shift check)    7,669                0
placed standard cells                            120,059              120,165
cell area                                        16,755 um2           16,766 um2
wire length                                      1,049,968 um         1,053,619 um
===============================================  ===================  ===================

The release_r10 column is from ``runs/release_r10.rst`` and the README; the release11
column from run 8's sign-off and own checks. The layout picture in the README
(``runs/tss_final_r11.png``) is of run 7's final database, the one that run 8 signed off.

Not checked here: the TT corner's own figures (the own checks read SS and FF), and a single
uninterrupted ``make release-1.1`` from a fresh clone.
