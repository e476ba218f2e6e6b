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
(``runs/release20/own_checks.txt``, ``runs/release20/spare_check.txt``):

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
sign-off IR, DRC, mutants, rtl            pass                   not reached by 00:46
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

Going on
--------

In the next session the run goes on in the same folder, at the commit then on
main, after a check that the flow's inputs are unchanged::

    cd /var/cache/tss-r20/main
    git pull --ff-only /work/main main
    git diff --stat 90c9145 -- rtl flow ':!flow/scripts/check_place.tcl'
    make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record

The stages that ended are not run again, since their results are there and
their inputs are unchanged. The stage that was stopped runs again from its
start.
