release20: the release run of release 2.0
==========================================

Release 2.0 is a respin from RTL: release 1.1's two changes are in the RTL,
and spare clusters are placed after global placement (Symi-TSS
specification, Floorplan, Spare cells, and RTL freeze). Its release run is one
``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` from a
fresh clone with an empty build folder. On this machine (15 cores of a
2.0 GHz Xeon) that run takes longer than the time in which a session must
land, so it goes on in the next session in the same clone and build folder,
as the plan's section on release runs provides.

Run 1
-----

Started at 19:46 UTC on 26 December from a fresh clone of commit 90c9145
(``git clone``, the limits folder copied beside it, ``build/`` absent), with
nothing else in its build folder. The commits that landed after 90c9145 in
the same session change the bench, the hand-off scripts, CI (``mk/flow.mk``'s
CI targets and ``flow/scripts/check_place.tcl``, which ``make signoff`` does
not run) and documents, and none of the layout's inputs (``rtl/``,
``flow/config.mk``, the constraints and every other flow script), so the
layout that this run builds is the layout of the commit on which it goes on.

Every stage ran from an empty build folder, with the times of the flow's own
logs (``Elapsed``), except the project's run scripts, whose time is taken from
the end of the stage before.

======================================  ===========  =============================================
stage                                   ended (UTC)  time and result
======================================  ===========  =============================================
synthesis                               19:55        8 min 35 s (release11 run 7: 7 min 21 s)
floorplan, macros, taps, grid           19:59        4 min 49 s
global placement, scan stitch, spares   20:41        40 min 13 s (run 7: 35 min 4 s)
resize and detailed placement           20:53        12 min 11 s
clock tree                              20:55        1 min 41 s
tree repair (``cts_repair.tcl``)        21:14        19 min; setup +40.8 ps, hold +39.3 ps SS
global route                            21:34        19 min 45 s
detailed route                          22:51        1 h 16 min 34 s, 0 violations (run 7: 1 h 16 min 32 s)
fill, final report, GDS                 22:57        6 min
ECO (``eco.tcl``)                       23:03        22 cells, 52 nets; setup -8.3 ps to +15.1 ps SS
ECO detailed route                      23:37        33 min 40 s, 0 violations, no DRT-1231 retry
fill, report, Vt swap, report, GDS      23:52        0 drivers swapped, 1 pin over 310 ps
views (Liberty per corner, netlist)     00:00        8 min
sign-off (``signoff run --record``)     running      started 00:02, stopped at the stop
own checks, ``make handoff``            not reached
======================================  ===========  =============================================

Synthesis gave the netlist of release 1.1's patched copy: the two files differ
only in the source paths of the ``src`` attributes (``rtl/`` against
``build/eco/src/rtl/``). The global placement hook stitched 24 chains and
placed 97 spare clusters (1,358 cells), as on release11's placement. The spare
check passed on the detailed placement (farthest cell 23.9 um from a spare of
each type, picture ``runs/spare_cells_r20.png``).

After the clock tree and its repair the slack is that of release 1.0's tree
(runs/release11.rst, run 7), with 11,964 hold buffers against 11,890:

::

    [INFO FLW-0944] before repair, slow corner: setup -68.9 ps, hold -30.5 ps
    [INFO FLW-0944] before repair, fast corner: setup 355.3 ps, hold -36.8 ps
    [INFO FLW-0944] after repair, slow corner: setup 40.8 ps, hold 39.3 ps
    [INFO FLW-0944] after repair, fast corner: setup 361.1 ps, hold 17.6 ps

The routed database had -8.3 ps of setup slack at SS, on the path into
``u_ctx_store.bank[1].ram.ram/ce_in``, which now has the AND gate with
``scan_en`` from synthesis, as release 1.1's patch had at the pin. The ECO of
release 1.0 (``flow/scripts/eco.tcl``) resized 9 cells (6 of them Vt swaps)
and ended with the worst path at ``u_ctx_store.entry_data[159]`` and +15.1 ps
in its own timing. It added 3 hold buffers (-0.7 ps at FF before), 4 slew
buffers and the six ``scan_out`` buffers, as in release 1.0::

    [INFO FLW-0970] routed, slow corner: setup -8.3 ps, hold 19.4 ps
    [INFO FLW-0970] routed, fast corner: setup 306.3 ps, hold -0.7 ps
    [INFO FLW-0972] 22 cells added, resized or moved
    [INFO FLW-0973] 52 nets changed, 39 wires removed

The final layout was complete at 00:00, 4 h 14 min after the start, against
5 h 48 min for release 1.1's layout in run 7. The sign-off run started at
00:02 and was stopped by the end of the session's landing window, after its
first groups (lock, design, size, placement, structure, bench and grid
passed). So release 2.0 has no sign-off yet, and none of the sign-off's
figures (slack, IR drop, DRC, LVS, power) exist for it.

Own checks run by hand on the final layout, beside the sign-off, from the
clone's scripts:

::

    OWN clock_tree: PASS slow PASS core_clk 14772 sinks (12 SRAM, 0 scheduled) insertion 324 ps
      skew 45 ps ...; mac_clk 804 sinks ... insertion 115 ps skew 13 ps ... | fast PASS core_clk
      ... insertion 217 ps skew 41 ps ...; mac_clk ... insertion 75 ps skew 13 ps
    OWN hold_buffers: PASS 7.19% (11967 buffers, 1221.4 of 16978 um2 standard-cell area; ...)
    OWN vt_mix: PASS SLVT 9.4% of 122106 standard cells (LVT 25130, RVT 85528, SLVT 11448; ...)
    OWN utilization: PASS 54.13% (cells 14984 + macros 16854 over core 58811 um2; ...)

The scan shift and four-state reset checks failed to compile there:

::

    OWN scan_shift: FAIL iverilog stopped, see build/own/scan_shift/compile.log
    rtl_models/fakeram_256x128.sv:37: syntax error

Icarus cannot assign the package variable that release 1.1's access counter
adds to the SRAM model. In release 1.1 the own checks still read release 1.0's
model, so this first showed in 2.0. From commit d0552d1 the model leaves the
counter out under ``FAKERAM_NO_ACCESS_COUNT``, which the two Icarus scripts
define, and the Verilator bench keeps it. With
those scripts the two checks passed on the same netlists, and the spare check
passed on the final database, with every spare as placed
(``runs/release20/own_checks_run1.txt``, ``runs/release20/spare_check_run1.txt``):

::

    OWN scan_shift: PASS 24 chains, longest 703 flops, 792 bits compared, 0 mismatches; 12 SRAMs,
      0 accesses in shift; 24 chains, 15670 of 15670 scan flops, lengths 106 to 703, 18 chains invert
    OWN reset_x: PASS 8759 checks, 0 unknown, 15 of 15 outputs unknown at 1 ns, cmd_ready in cycle 259
    OWN spare_check: PASS 97 clusters, 1358 cells; farthest standard cell from a spare type 23.9 um
      (limit 25); farthest cluster from an ungated leaf net core_clk 39.6 um, mac_clk 268.5 um,
      ring_clk 272.3 um; 0 misses

The clock transition check failed:

::

    OWN clock_slew: FAIL func slow FAIL core_clk 8 pins over 125 ps; core_clk 22476 pins worst
      135.5 ps at clkbuf_leaf_19_core_clk/A, limit 125 ps; ... | func fast FAIL core_clk 1 pins
      over 125 ps; ... worst 127.7 ps at clkbuf_leaf_19_core_clk/A ... (the same in shift)

Release 1.1's tree read 121.6 ps at its worst pin, the root buffer's input.
The respin's tree is a new build over a new placement, and its worst pin is
now the input of a leaf buffer. The ECO stage repairs data-net slew by Vt swap
and no clock-tree slew, so nothing after the tree's own repair touched it. The
cause (the wire and load of the net that feeds ``clkbuf_leaf_19_core_clk``)
was not read in this session.

``make signoff`` in
the clone still holds the scripts of 90c9145, so its own checks will fail at
the scan shift and reset checks unless the clone is brought to d0552d1 or
later first, as below.

Against release11
-----------------

The figures that exist so far, against release 1.1's (runs/release11.rst):

==========================================  =====================  ======================
figure                                      release11 (1.1)        release20, run 1
==========================================  =====================  ======================
setup at SS after the tree                  +40.6 ps (run 7)       +40.8 ps
setup at SS on the routed database          +6.1 ps, then ECO      -8.3 ps, then ECO
hold at FF on the routed database           -12.7 ps, then ECO     -0.7 ps, then ECO
core_clk insertion at SS, FF (own check)    321 ps, 204 ps         324 ps, 217 ps
core_clk skew at SS, FF (own check)         45 ps, 33 ps           45 ps, 41 ps
mac_clk insertion, skew at SS               119 ps, 15 ps          115 ps, 13 ps
hold buffers at FF (own check)              7.24%, 11,890          7.19%, 11,967
SLVT share (own check)                      10.2%                  9.4%
standard cells (Vt mix count)               120,165                122,106 (1,358 spares)
utilization at the floorplan                54.04%                 54.13%
SRAM accesses in shift (scan shift check)   0                      0
spare clusters                              none                   97, every type within 23.9 um
clock transition, worst pin (own check)     121.6 ps               135.5 ps SS, 127.7 ps FF (fails)
sign-off slack                              passes                 hold -1.47 ps, shift FF (fails)
sign-off IR, DRC, mutants, rtl              pass                   not reached by 00:46
==========================================  =====================  ======================

Stopped
-------

By the stop the sign-off had passed lock, design, size, placement,
structure, bench, grid, coverage, crossings, equiv, macros, lvs, electrical,
parasitics, corners, gatesim (24 of 24), power, exceptions, clocks,
constrained and sdc (``runs/release20/signoff_part.txt``, to 00:46), and failed
slack on one hold endpoint in shift at FF:

::

    FAIL  slack        35 of 36 items passed, 1131 s
            fail hold/shift/FF: -0.00147 ns (at least 0), scan_in[12] to
            u_ctx_update.left_entry_valid[2]$_SDFF_PN0_/SI; 1 of 33114 endpoints miss, by 0.00147 ns in all

The ECO stage repaired hold with an 8 ps margin in the flow's own timing, and
the flow's slack on this path was not read in this session. Both misses stand
in signoff/pending with their figures, and the next work is an ECO round for
them on this routed database (hold on the one shift path, and the slew at the
leaf buffer's input), as a scripted stage.

The run was stopped during its sign-off, when the session's landing window
ended. The layout, the views and the GDS are complete in the build folder.
What is left is the sign-off with ``--record``, the own checks and ``make
handoff``, about 1 h 30 min together, then ``signoff run --release``.

Run 1 went on in the next session
---------------------------------

In the next session (27 December, from 01:07 UTC) the clone was where run 1
left it. Before its sign-off went on, the two misses were read on its layout.

Hold on ``scan_in[12]``. The scan inputs' delay is given against
``at_mean_arrival core_clk``, the register whose clock arrival is nearest the
mean over the corners loaded in a timing session. The sign-off's session at FF
chose ``g_port[1].u_issue.beat_fifo.storage[1].row[85]`` (166.1 ps); a session
with the fast corner alone and the sign-off's SPEF chose
``g_port[0].u_issue.m_words[10]`` (158.9 ps) and read the path at -8.7 ps; the
flow's ECO session, with both corners loaded, read it at +10.4 ps, so its 8 ps
hold margin left it alone. The capture clock arrives at 193.5 ps. The scan
inputs are the block's tightest hold paths (next at FF in the sign-off:
``scan_in[4]`` +4.3 ps, ``[7]`` +8.3, ``[14]`` +8.6, ``[13]`` +9.1), with about
4.9 ns of setup slack.

Clock transition at ``clkbuf_leaf_19_core_clk/A``. Its net,
``delaynet_11_core_clk``, is driven by ``delaybuf_11_core_clk`` (a
``BUFx12f_SL``, the tree's strongest buffer) and has 11 leaf-buffer loads
spread over about 110 x 100 um, with 44 fF of wire (70 fF in all). The
transition grows along the wire: 135.5, 133.4, 130.8, 129.6, 127.8 and
126.0 ps at its six far loads at SS. ``delaynet_27_core_clk`` is the other
(130.2 ps at ``clkbuf_leaf_6_core_clk/A``). The net is RC-bound, and a larger
driver does not help. The flow's own extraction read these within 0.2 ps of
the sign-off's.

Commit 06c402a gave the ECO stage two edits (``flow/scripts/eco_procs.tcl``):
delay cells (``HB1xp67``) ahead of each scan input's endpoint until its fast
corner slack is 25 ps, and a split of each tree net whose loads see more than
110 ps, the loads parted in two by place and the far group moved to a copy of
the driver. The ECO ran again on run 1's routed database from 01:41 UTC. Lines
read from its log while it ran:

- routed: -8.3 ps setup at SS, -0.7 ps hold at FF, as in run 1;
- 6 ``scan_out`` buffers, 4 slew buffers, 9 resizes, 3 hold buffers;
- 10 delay cells on scan inputs, after which every ``scan_in`` path had 25 ps
  or more at FF in that session (``scan_in[12]`` +28.8 ps);
- ``delaynet_27_core_clk`` split 6 and 6, ``delaynet_11_core_clk`` 8 and 3;
- 34 cells changed, 73 nets, 48 wires removed.

Its own reading after the split (setup -35.8 ps at SS, hold -18.7 ps at SS,
-28.5 ps at FF) was not a real figure: the split nets had no parasitics in
that session, only their pin loads. But the split does move the far leaves'
clock by some tens of ps, and it came after the ECO's timing repair, so
nothing repaired what it moved.

The machine was shut down during that ECO's detailed routing (it was running
at 02:05 UTC), and the build folder went with it: run 1's layout and logs and the
ECO's results are gone, and the lines above are those read while it ran (its
log is lost too). Run 1 therefore has no sign-off verdict beyond the lines
recorded above.

Run 2
-----

From commit 34f7857 the tree's RC-bound nets are split right after the tree,
before the tree repair (``flow/scripts/cts_repair.tcl``), on the placement
estimate with a 100 ps target, and the scan inputs get their 25 ps margin there
too, so the tree repair, the router and the ECO's repair all see both. The
ECO keeps both edits as a second line, at 110 ps on the routed extraction.

Started at 02:26 UTC on 27 December from a fresh clone of 34f7857 (the limits
folder as in run 1, ``build/`` absent), with
``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record``. At 02:28
the clone was brought to e67c16e, which changes the ECO only when its clock
target is empty or its source is an ECO variant, neither of which this run
uses.

======================================  ===========  =============================================
stage                                   ended (UTC)  time and result
======================================  ===========  =============================================
synthesis                               02:32        5 min 28 s (run 1: 8 min 35 s)
floorplan, macros, taps, grid           02:36        3 min 36 s
global placement, scan stitch, spares   03:09        31 min 53 s (run 1: 40 min 13 s)
resize and detailed placement           03:19        9 min 46 s
clock tree                              03:20        1 min 20 s
tree repair (``cts_repair.tcl``)        03:36        16 min; 2 nets split; setup +37.1 ps SS, hold +17.2 ps FF
global route                            03:45        9 min 50 s, 0 overflow
detailed route                          04:35        49 min 52 s, 0 violations (run 1: 1 h 16 min 34 s)
fill, final report, GDS                 04:40        5 min
ECO round 1 (``eco.tcl``)               04:45        stopped: ``invalid command name "NULL"``
======================================  ===========  =============================================

This machine ran each stage faster than run 1's. The tree stage split the
same two nets that run 1's routed layout gave over the limit, on the placement
estimate (123.0 and 123.3 ps against the 100 ps target)::

    [INFO FLW-0975] delaynet_27_core_clk split (worst load transition 123.0 ps): 6 loads stay on delaybuf_27_core_clk, 6 move to delaybuf_27_core_clk_split
    [INFO FLW-0975] delaynet_11_core_clk split (worst load transition 123.3 ps): 8 loads stay on delaybuf_11_core_clk, 3 move to delaybuf_11_core_clk_split
    [INFO FLW-0944] before repair, slow corner: setup -77.5 ps, hold -33.1 ps
    [INFO FLW-0944] before repair, fast corner: setup 359.7 ps, hold -44.8 ps
    [INFO FLW-0976] Inserted 0 hold buffers on scan inputs, 0 paths still under 25 ps
    [INFO FLW-0944] after repair, slow corner: setup 37.1 ps, hold 45.5 ps
    [INFO FLW-0944] after repair, fast corner: setup 360.0 ps, hold 17.2 ps

The hold repair inserted 11,984 and then 47 buffers. On the routed layout the
ECO read -9.7 ps of setup at SS and +3.2 ps of hold at FF, and gave the scan
inputs 18 delay cells (``left_entry_valid[2]``'s input took three before its
path read 25 ps). It then stopped in the split: ``delaynet_11_core_clk`` was
again over 110 ps, and the copy's name, ``delaybuf_11_core_clk_split``, was
taken by the tree stage's copy, so ``dbInst_create`` returned NULL. The own
clock transition check on that routed layout (``release/6_final.odb``, func at
SS) read the net's far loads at 132.6 ps (``clkbuf_leaf_19_core_clk``), 130.1,
127.6 and 126.4 ps, and every other tree pin at 122.4 ps or less. The tree
stage's two-means split had left the net's driver with eight loads, six of
them in one group 60 um from it, so the far group was still on the long wire.

Commit 8995e52 gives a second copy a numbered name, and commit 56fd200 adds a
second ECO round on the first round's routed result, without a split, to
repair the timing that the split moves. ``make signoff`` went on from the ECO
at 05:14, at 56fd200, and the stages before it were not run again.

======================================  ===========  =============================================
stage                                   ended (UTC)  time and result
======================================  ===========  =============================================
ECO round 1 (``eco.tcl``)               05:19        81 cells, 196 nets; 1 net split; setup +16.7 ps SS
ECO round 1 detailed route              05:49        11 min 11 s to a DRT-1231 stop, one net unrouted,
                                                     then 18 min 23 s, 0 violations
fill, report, Vt swap, report, GDS      06:00        0 drivers swapped, 0 pins over 310 ps
ECO round 2                             06:05        8 cells, 13 nets; setup +16.6 ps SS, hold +8.1 ps FF
ECO round 2 detailed route              06:27        21 min 48 s, 0 violations
fill, report, Vt swap, report, GDS      06:38        0 drivers swapped
views (Liberty per corner, netlist)     06:46        8 min
sign-off (``signoff run --record``)     06:59        stopped after the slack check (below)
======================================  ===========  =============================================

ECO round 1 gave the scan inputs 18 delay cells, repaired setup at SS with
50 resizes (49 of them Vt swaps) and hold with 6 buffers, and split the net
again, 2 loads staying on the driver and the far 6 moving to a copy at their
centre::

    [INFO FLW-0970] routed, slow corner: setup -9.7 ps, hold 20.8 ps
    [INFO FLW-0970] routed, fast corner: setup 302.0 ps, hold 3.2 ps
    [INFO FLW-0976] Inserted 18 hold buffers on scan inputs, 0 paths still under 25 ps
    [INFO FLW-0975] delaynet_11_core_clk split (worst load transition 132.8 ps): 2 loads stay on delaybuf_11_core_clk, 6 move to delaybuf_11_core_clk_split2
    [INFO FLW-0970] repaired, slow corner: setup 16.7 ps, hold 13.9 ps
    [INFO FLW-0970] repaired, fast corner: setup 312.9 ps, hold -23.8 ps

The "repaired" hold at FF was read without parasitics on the split net. On
the routed result of round 1, which round 2 read from its final SPEF, hold at
FF was +8.1 ps and setup at SS +16.6 ps; the own clock transition check on it
read 104.9 ps at worst (the ``core_clk`` root buffer's input, func at SS), and
the far loads of ``delaynet_11_core_clk`` under 80 ps. Round 2 added only 8
delay cells on scan inputs, whose paths read under 25 ps again in its session::

    [INFO FLW-0970] routed, slow corner: setup 16.6 ps, hold 27.8 ps
    [INFO FLW-0970] routed, fast corner: setup 320.3 ps, hold 8.1 ps
    [INFO FLW-0976] Inserted 8 hold buffers on scan inputs, 0 paths still under 25 ps
    [INFO FLW-0972] 8 cells added, resized or moved
    [INFO FLW-0973] 13 nets changed, 0 wires removed

The layout was complete at 06:46, 4 h 20 min after the start, of which the
stopped ECO and the restart cost about 30 min. The own checks ran by hand on
it beside the sign-off, from the clone's scripts (``make own-checks
OWN_VARIANT=release_eco2 ...``, as ``make signoff`` calls it), and all passed
(``runs/release20/own_checks.txt``)::

    OWN scan_shift: PASS 24 chains, longest 703 flops, 792 bits compared, 0 mismatches; 12 SRAMs,
      0 accesses in shift; 24 chains, 15670 of 15670 scan flops
    OWN reset_x: PASS 8759 checks, 0 unknown, 15 of 15 outputs unknown at 1 ns, cmd_ready in cycle 259
    OWN clock_tree: PASS slow PASS core_clk 14772 sinks (12 SRAM, 0 scheduled) insertion 319 ps
      skew 62 ps ...; mac_clk 804 sinks ... insertion 117 ps skew 13 ps ... | fast PASS ...
    OWN hold_buffers: PASS 7.24% (12063 buffers, 1229.9 of 16988 um2 standard-cell area; ...)
    OWN vt_mix: PASS SLVT 9.4% of 122205 standard cells (LVT 25126, RVT 85582, SLVT 11497; ...)
    OWN utilization: PASS 54.13% (cells 14984 + macros 16854 over core 58811 um2; ...)
    OWN clock_slew: PASS ... core_clk 22482 pins worst 104.9 ps at clkbuf_0_core_clk/A ...
    OWN spare_check: PASS 97 clusters, 1358 cells; farthest standard cell from a spare type 23.9 um

The ``core_clk`` skew at SS rose from run 1's 45 ps to 62 ps (limit 80 ps):
the split nets' far loads now take their clock earlier.

The sign-off started at 06:47 and passed lock, size, structure, placement,
design, bench, grid, crossings, coverage, equiv, macros, lvs, parasitics,
electrical and corners, and failed slack on the pending list alone::

    FAIL  slack        36 of 37 items passed, 766 s
            fail pending/hold/shift/FF: nothing fails under the pending row tss:slack:hold/shift/FF: remove the row

The two rows of signoff/pending were taken out (commit 87c8042), since the
layout meets both, and that sign-off was stopped at 06:59 and started again
by hand with the same command as ``make signoff`` gives it (``signoff
run signoff/tss.toml -D layout=release_eco2 -D synth=... -j 12 --record``),
followed by ``make handoff HANDOFF_VARIANT=release_eco2``. ``make signoff``
itself was not run again, because its ECO target starts again from the first
round's source database each time.

Unlike run 1, this clone had no copy of the locked limits beside it, so the
stopped sign-off and the first start of the new one gave the lock check as
not applicable (nothing to compare). The new one was stopped after 30 s, the
locked limits copied beside the clone as in run 1, and the sign-off started
again at 07:00 (``PASS lock 2 of 2``).

Sign-off of run 2
-----------------

``signoff run signoff/tss.toml -D layout=release_eco2 -D synth=... -j 12
--record`` at commit 87c8042 ran from 07:00 to 07:38 UTC and ended in SIGNOFF
PASS (``runs/release20/signoff_record.txt``)::

    PASS  slack        36 of 36 items passed, 735 s
    PASS  power        5 of 5 items passed, 1530 s
    PASS  gatesim      24 of 24 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 1917 s
    PASS  mutants      2 of 2 items passed, 1997 s
    PASS  routing      6 of 6 items passed, 2117 s
    PASS  rtl          7 of 7 items passed, 2150 s
    PASS  ir           2 of 2 items passed, 2260 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the sign-off's timing tables:

- setup at SS in func, +16.6 ps: ``u_ctx_store.wr_ready`` to the enable pin
  ``ce_in`` of context SRAM bank 0, through the AND gate with ``scan_en``
  that release 1.1 added; the block's worst setup path, as in release 1.1
  (+21.1 ps);
- setup at SS in shift, +171.4 ps: a register ring read
  (``u_ring.reg_req_addr[5]`` to ``u_registers.reg_rsp_data[11]``);
- hold at FF, +8.07 ps in both modes: a scan link between two flip-flops
  (``u_prefetch.u_chunk_table.g_chunk[26].off_q[14]`` to
  ``g_port[1].u_issue.m_hit[8]``'s scan input), where the ECO's hold repair
  stops at its 8 ps margin; +21.8 ps at TT and +36.5 ps at SS;
- scan inputs at FF: +31.1 ps at worst (``scan_in[17]``), against -1.47 ps in
  run 1.

The sign-off's other notes are those of release 1.1: the SRAM's timing and
power views are typical only, so paths through the SRAMs, power and IR drop
are estimates; the DRC deck ran on 126 of 630 windows, with 52,592 markers in
15 rules that stock blocks break too and are not judged; the rtl check rests
24 of 49,565 compare points (the walkers' ``quantum_q`` bits) on 20,000
random cycles. Mutants 3, 18 and 27 survive, with control mutant 106, and 10,
20 and 21 are set aside by the tool's rule.

``make handoff HANDOFF_VARIANT=release_eco2`` then ran from 07:38 to 07:52
and passed (``runs/release20/handoff.txt``): the stand-alone SDCs within
0.04 ps of the sign-off's slacks, and the early and late models, built over
1 to 20 fF and ``BUFx2`` to ``BUFx8`` drivers, with 0 port checks more than
2 ps optimistic at SS and FF (67,176 slacks compared at each corner)::

    HANDOFF sdc_check: PASS worst difference 0.04 ps of 1.0 ps against build/signoff/tss/report.json
    HANDOFF model_check: PASS 0 port checks optimistic by more than 2 ps; SS 67176 slacks compared at 12 grid points, ...

Against release11
~~~~~~~~~~~~~~~~~

==========================================  =====================  ======================
figure                                      release11 (1.1)        release20, run 2
==========================================  =====================  ======================
verdict (``--record``)                      SIGNOFF PASS (29)      SIGNOFF PASS (28)
setup at SS after the tree                  +40.6 ps (run 7)       +37.1 ps
setup at SS on the routed database          +6.1 ps, then ECO      -9.7 ps, then 2 ECO rounds
setup, func SS (sign-off)                   +21.1 ps               +16.6 ps
setup, shift SS (sign-off)                  +268.7 ps              +171.4 ps
hold, SS / TT / FF (sign-off)               +33.8 / +18.5 /        +36.5 / +21.8 /
                                            +7.62 ps               +8.07 ps
core_clk insertion, SS / FF (own check)     321 / 204 ps           319 / 206 ps
core_clk skew, SS / FF (own check)          45 / 33 ps             62 / 41 ps
mac_clk insertion, skew at SS               119 ps, 15 ps          117 ps, 13 ps
clock transition, worst tree pin, SS / FF   121.6 / 83.9 ps        104.9 / 94.6 ps
hold buffers at FF (own check)              7.24%, 11,890          7.24%, 12,063
SLVT share (own check)                      10.2%                  9.4%
standard cells (Vt mix count)               120,165                122,205 (1,358 spares)
cell area (sign-off)                        16,755 um2             16,988 um2
utilization at the floorplan                54.04%                 54.13%
IR drop, worst rail                         1.66% (11.6 mV, VSS)   1.66% (11.6 mV, VSS)
slew at SS, worst pin                       0.2993 ns              0.3007 ns
DRC markers, judged rules / stock rules     0 / 52,219             0 / 52,592
wire length (sign-off)                      1,049,970 um           1,046,660 um
coverage, lines / branches                  99.26% / 98.81%        99.26% / 98.81%
mutants, all / control                      90.0% / 75%            90.0% / 95%
power at TT (an estimate)                   113.2 mW               113.2 mW
decisions per core cycle, bytes per mac     1, 16                  1, 16
SRAM accesses in shift (own check)          0                      0
spare clusters                              none                   97, every type within 23.9 um
==========================================  =====================  ======================

The setup slack in shift fell from +268.7 to +171.4 ps. Its worst path is a
register ring read on ``ring_clk``; release 1.1's worst shift path was not
read for this comparison, and the cause of the change was not studied, since
the figure is far from the limit.

Release run
~~~~~~~~~~~

``signoff run signoff/tss.toml -D layout=release_eco2 -D synth=... --release
--out build/signoff/release -j 10`` ran in the same clone at 87c8042, beside
``make handoff``, from 07:42 to 08:22 UTC, and ended in SIGNOFF PASS
(``runs/release20/signoff_release.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2176 s
    PASS  mutants      2 of 2 items passed, 2252 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is commit 87c8042 on layout release_eco2. Later commits change the
README, the run records and the release notes.
