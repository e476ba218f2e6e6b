eco_inc: routed-database ECO over the kept wires
=================================================

The ECO stage (``make eco``) takes the routed database of release_r8 and makes 19 cell
changes: six scan_out port buffers, two slew buffers, three Vt swaps and eight hold buffers.
release_r8_eco removed every signal wire for them and routed the whole block again. The stage
now keeps the wires. ``eco.tcl`` reads the final report's SPEF of the source at both corners
instead of extracting in its own session, starts an incremental global route, makes the same
edits, legalizes the new cells with every other cell locked, and removes the wire of each net
whose pins changed or moved. It then ends the global route and writes ``5_1_grt.odb``. The
flow's ``do-5_2_route`` routes the nets without a wire and leaves the others alone in its
first three iterations. Variant eco_inc ran from release on four threads
(``make -f mk/backend.mk eco ECO_FROM=release BACKEND_VARIANT=eco_inc BACKEND_THREADS=4``).

::

    [INFO FLW-0970] routed, slow corner: setup 7.6 ps, hold -3.5 ps
    [INFO FLW-0970] routed, fast corner: setup 285.8 ps, hold -11.2 ps
    [INFO FLW-0972] 19 cells added, resized or moved
    [INFO FLW-0973] 44 nets changed, 28 wires removed
    [INFO GRT-0009] rerouting 31 nets.

The slack read from the SPEF equals that of release_r8_eco's extraction. The repairs made the
same changes as there.

Pins without access point
-------------------------

The first detailed route stopped halfway through its first iteration, on nets that the ECO
had not touched:

::

    [ERROR DRT-1231] Pin u_picker.port\[0\].picker.wr_data\[31\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_port\[1\].u_issue.beat_fifo.storage\[3\].row\[60\]$_DFF_P_/SE does not have access point

Both are the SE pin of an SDFHx1, a 1.04 um bar on M1 that starts 5 nm left of a boundary of the
first iteration's routing windows (7 gcells of 0.57 um, at x = 107.730 and 179.550 um). As we
read the router's source, a window takes every pin of a kept net that it touches but only the
access points inside it, and it stops when none is left, so the window to the left of each pin
got 5 nm of it and no access point. In that reading only a kept net in the first three
iterations can meet this. The error cannot be foreseen from the pin shapes alone: 10,829 kept
nets have a pin within 10 nm of such a boundary.

The eco target now reads the pins from ``5_2_route.log``, and ``eco.tcl`` run with
``TSS_ECO_NO_ACCESS`` removes the wires of their nets in ``5_1_grt.odb``, keeping the guides.
The route then runs again, at most three more times. Here the second try went through:

::

    [INFO FLW-0974] net18194 unrouted for u_picker.port\[0\].picker.wr_data\[31\]$_DFF_P_/SE
    [INFO FLW-0974] net17881 unrouted for g_port\[1\].u_issue.beat_fifo.storage\[3\].row\[60\]$_DFF_P_/SE

Routing
-------

The first iteration over the kept wires counted 266 markers, against 42,080 for the full route
and the five million of the earlier attempt, whose session had extracted before it routed.
Most were shorts (107) and rechecks (79). Routing was clean after the fourth iteration, and no
antenna was found.

=========  =========================  ======================
iteration  release_r8_eco (full)      eco_inc (kept wires)
=========  =========================  ======================
0          42,080                     266
1          6,887                      5
2          5,508                      7
3          164                        0
7          0
=========  =========================  ======================

A comparison of the final DEFs with release_r8's shows what was kept. Of its 121,467 signal
nets, eco_inc routed 121,437 exactly as before, changed 30 and added 16. release_r8_eco had
changed 74,829. Total wire length is 1,061,492 um (release_r8: 1,061,483 um).

Timing and sign-off
-------------------

The swap after the final report moved one driver (``place12134``, BUFx24 to SLVT) and left no
pin over 310 ps. The slack of the final database, from its own SPEF at both corners in one
session, and ``signoff run signoff/tss.toml -D layout=eco_inc --only routing,slack,electrical,drc``
gave:

=================================  ===================  ===================
figure                             release_r8_eco       eco_inc
=================================  ===================  ===================
setup, SS (final report SPEF)      +16.2 ps             +20.2 ps
hold, SS (final report SPEF)       +21.0 ps             +23.9 ps
setup, FF (final report SPEF)      +295.1 ps            +285.8 ps
hold, FF (final report SPEF)       +6.6 ps              +8.0 ps
sign-off setup, func SS            +16.2 ps             +20.2 ps
sign-off hold, worst of modes, FF  +6.6 ps              +8.0 ps
sign-off worst slew, SS            0.312 ns             0.302 ns
routing, slack, electrical, drc    pass                 pass
=================================  ===================  ===================

The sign-off run ended in SIGNOFF PARTIAL with all four groups passed. Its DRC deck ran on 126
of the die's 630 windows and left 51,415 markers in the 16 rules that stock blocks break too
(release_r8_eco: 52,478).

Run time
--------

=======================  =========================  =========================  =========================
stage                    release_r8_eco, 8 threads  eco_inc, 4 threads         eco_inc2, 4 threads
=======================  =========================  =========================  =========================
ECO session              8 min 48 s                 5 min 2 s                  3 min 39 s
failed route (DRT-1231)                             21 min 29 s (1.3 h CPU)    18 min 39 s (1.2 h CPU)
detailed route           37 min 21 s (4.4 h CPU)    36 min 51 s (2.2 h CPU)    32 min 37 s (2.0 h CPU)
whole ``make eco``                                                             63 min 9 s
=======================  =========================  =========================  =========================

eco_inc2 is the same ECO run again as one ``make eco``, with the retry in the target. It stopped
on the same two pins, and its final DEF routes every net exactly as eco_inc does.

Pin access alone took 13 minutes on four threads, and each of the first two iterations ten,
since the router still builds every window of the block. The detailed route therefore took half
the CPU time of the full route, not the small fraction that the 46 nets would suggest. The
stages after it (fill, final report, swap, second report, GDS) took 8 minutes.

Not checked
-----------

The variants ran on different thread counts and on a shared machine, so only the CPU times
compare directly. The full route was not repeated on four threads. eco_inc's route was restarted
by hand after the DRT-1231 stop, with the commands that the eco target now runs. Only the four
sign-off groups above ran, on eco_inc alone. Its DRC windows need not hold any of the 46 routed
nets, while the routing check covers every net. Its sign-off SDCs already held the 125 ps clock
transition limit, which release_r8_eco's sign-off run did not.
