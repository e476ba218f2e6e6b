repair_recovery: hold, repair and power recovery in the back end for release 3.0
================================================================================

Release 3.0 must take the standard cells to at most 22.2 mW at TT on the
workload, 16,140 um2 of cell area and 615 um2 of hold buffers, with every
timing target of release 2.1 kept (Symi-TSS specification, Release 3.0:
power and area recovery respin). This record covers the back end's share:
how the tree stage repairs hold, where the resizer's power recovery runs, the
spare flip-flops of ``mac_clk`` and ``ring_clk``, and the one place of the
DRT-1231 retry. The analysis of release 2.1's layout by class and group is
``runs/analysis_r21.rst``. The measurements below that it does not hold were
made here on the same layout, read only: ``release21/6_final.odb`` with
sign-off's ``FF.spef`` (run ``tss21``), and the tree-stage database
``release/4_cts.odb`` with placement parasitics.

Result: on the 3.0 placement with the re-ordered scan links, the tree stage
of this branch (trial r2c) leaves 757 hold buffers (77.2 um2, against
1,227.8 um2 at release 2.1's tree), 15,875 um2 of standard cells (16,981.4)
and 6.5% SLVT (9.3%), and global route after it meets setup and hold at
both corners on its own parasitics, with 7 ps less setup at SS than release
2.1 there. On release 2.1's tree the same repair takes the cells' power at
TT on the workload from 24.37 to 23.80 mW. No trial was routed in detail or
signed off, so every figure here rests on placement or global route
parasitics.

Hold buffers of release 2.1
---------------------------

Every hold buffer of release 2.1 is one kit delay cell (12,033
``HB4xp67_ASAP7_75t_R``, 26 ``HB1xp67`` and 4 ``BUFx2``), because the tree
stage already frees ``HB*`` for its hold repair. No endpoint has a chain of
them, so a slower single cell in place of a chain has nothing to replace.
``scripts/sram_hold.tcl`` follows each buffer through later buffers to the
pins where it ends:

==============================  =======  ========
pins that the buffer feeds      buffers  area um2
==============================  =======  ========
scan inputs (``SI``)             11,196   1,141.5
scan inputs and logic               266      27.0
functional ``D``                    364      37.2
logic gates                         198      20.2
SRAM inputs                          37       3.8
logic and a port                      2       0.2
all                              12,063   1,229.9
==============================  =======  ========

The analysis record counts by the tightest path through each buffer and gets
189 buffers (19.3 um2) for the SRAM inputs. Either way they are a small
class.

SRAM inputs
-----------

The 1,656 SRAM input pins have a 50 ps hold time at every corner, but on
release 2.1 only 37 of them carry a hold buffer, one ``HB4xp67`` each, all on
``u_payload.g_bank[2]`` (28 ``wd_in``, 8 ``addr_in`` and ``ce_in``). At FF
that macro's clock pin arrives at 201.8 ps, 9 to 31 ps later than the other
eleven (170.5 to 192.5 ps). Its branch landed 9.7 ps after its target at SS,
the latest of the twelve (``sram_clock.tcl``, FLW-0954). The other macros are
clocked early enough at FF that clock-to-output, wire and the repair buffers
of the placement cover the hold time. Sign-off's hold slack at FF over the
1,656 pins is 8.3 ps at the least and 85.8 ps in the median.

We take none of the three means for this class:

* A late scheduled offset on the launch registers would save at most these
  37 buffers (3.8 um2). It would move the same hold onto the launch
  registers' own ``D`` paths, and the tree's reference arrival at SS is
  already 308 ps of the 350 ps cap.
* A slower cell in place of a chain has no chain to replace.
* A smaller margin at the SRAM inputs is the wrong way round. Their hold at
  the tree stage is the least trustworthy of all classes: against sign-off,
  1% of them read more than 32.9 ps better at the tree than after extraction
  (table below).

The SRAM clock gates of release 3.0 move each macro's clock pin by the gate's
delay, and the branch script aims the pin at the register mean with that
delay inside. On the tree of trial r2b (below, placement parasitics at FF)
the SRAM clock pins arrive at 200.2 to 227.8 ps, and the class has 17 hold
buffers (1.7 um2), again all on ``u_payload.g_bank[2]``, with at least
20.9 ps of hold slack on every SRAM input. Its tree is r2c's, whose SRAM
inputs were not measured again.

Hold margins
------------

What decides almost every buffer is the repair margin. ``HOLD_SLACK_MARGIN``
is 20 ps, and a bare scan link has about 22 ps of hold slack at FF within a
leaf and 8 ps between leaves (analysis record). Its buffer takes it to 54 ps
in the median, and 10,880 of the 12,063 buffers could each go with the
endpoint's sign-off hold at FF still positive. The margin is there for the
difference between the tree stage's placement parasitics and the routed
layout. ``scripts/hold_slack.tcl`` reads each endpoint's hold slack at FF on
``release/4_cts.odb`` (placement parasitics) and on ``release21/6_final.odb``
(sign-off's SPEF). The extracted slack less the tree's, by class:

=============  ======  ===================  =====================  ======
endpoints      pins    1st percentile, ps   5th percentile, ps     median, ps
=============  ======  ===================  =====================  ======
scan ``SI``    15,670  -10.7                -3.5                   -0.1
``D``          15,619  -24.2                -12.8                  +0.5
SRAM inputs    1,656   -32.9                -21.9                  +2.9
=============  ======  ===================  =====================  ======

A scan link is a flip-flop's ``QN`` on the next one's ``SI``, a short wire
whose estimate is good. So the scan links get a margin of their own,
``TSS_SCAN_LINK_HOLD_MARGIN`` of 10 ps, and the functional endpoints keep
20 ps. In ``cts_repair.tcl`` the functional passes run with the flops'
``CLK`` to ``SI`` checks disabled in that session, and the scan links are
repaired after the checks are enabled again. Global route (margin 0, global
route parasitics) and the ECO (8 ps, extracted) repair what the smaller margin
leaves.

Short paths by a slower Vt
--------------------------

The flip-flops are LVT, since the synthesis takes the first Vt named. Before
each hold pass, ``tss_hold_vt_swap`` (``eco_procs.tcl``) takes every
endpoint that is at most ``TSS_HOLD_VT_NEED`` (20 ps) short of its margin and
moves the cells of its shortest path, from the launch flip-flop on, to the
next slower Vt wherever the worst setup slack through the cell is at least
``SETUP_SLACK_MARGIN`` plus 20 ps. A swap costs no area. On release 2.1's
tree (a session that disabled the scan-link checks and ran the procedure at a
25 ps margin), 302
swaps (244 of them flip-flops from LVT to RVT) took the endpoints under 25 ps
from 443 to 3, with setup at SS unchanged (33.9 ps). The first try left every
swapped cell's clock net without parasitics, so that a launch flip-flop read
30 ps early and a hold of -23.5 ps appeared. ``replace_cell`` does not
re-estimate the nets around the cell, so the procedure estimates each
swapped cell's nets again before it reads the next cell's slack.

In trial r1, without the Vt recovery below, it swapped 575 cells on the
functional endpoints and 5,582 on the scan links. With the recovery ahead of
it (trial r2c) nearly every cell with setup room is RVT already, and it found
1 and 4 cells, so the short functional paths that are left take buffers (511
at the tree in r2c).

Power recovery
--------------

``repair_timing -recover_power`` downsizes and swaps Vt on paths with positive
setup slack, and keeps no margin of its own. We first ran it with every
clock's setup uncertainty raised by 40 ps, the tree repair's setup margin,
over all endpoints with slack. On release 2.1's tree (a session of its own,
4 threads) it resized 21,521 cells in 2,128 s, took the
standard-cell area from 16,981.4 to 16,893.0 um2 and the SLVT share from 9.3
to 8.2%, and the cells' leakage at SS from 1,921.6 to 1,463.6 uW, with setup
at SS unchanged. In trial r2 on the 3.0 placement it resized 21,005 cells
and took back 80 um2 and 445 uW at SS, but the fresh estimate after it read
setup at SS of 27.1 ps on ``core_clk`` and 0.7 ps on the ``ring_clk`` to
``core_clk`` answer crossing, a ``set_max_delay`` path that the raised
uncertainty does not reach, and 587 nets over the 320 ps slew limit (up to
815 ps, on nets whose drivers it had downsized). Repairing those took 952
buffers and 465 resizes, and the area rose to 16,053.2 um2, 177 um2 above
the tree without the recovery. So the command costs more area than it gives
back here, and the flow does not use it.

In its place ``tss_recover_vt`` (``eco_procs.tcl``) moves every cell whose
outputs have at least the setup margin and ``TSS_RECOVER_VT_SHARE`` (60 ps)
of setup slack on every path, and less than 250 ps of transition, to the next
slower Vt in one batch. The clock network's cells stay (``sta::is_clock`` on
each output), because the tree was built and balanced with them. A swap
keeps the cell's footprint and pins, so nothing moves. Setup and slew
are repaired after it, which swaps back the few cells that a path with many
swaps cannot carry. It runs at the tree ahead of the hold repair, because the
slower paths need less hold delay. On release 2.1's tree (a session of its
own with the recovery and the repairs after it):

=================================  ================  ================
                                   before            after
=================================  ================  ================
standard cells                     122,151           122,222
standard-cell area                 16,981.4 um2      16,992.8 um2
SLVT share                         9.3%              3.9%
cells' leakage at SS               1,921.6 uW        1,203.2 uW
cells' power at TT, workload       24.37 mW          23.80 mW
flip-flops' power at TT            9.82 mW           9.47 mW
setup at SS, worst                 33.9 ps           37.9 ps
hold at SS and FF, worst           45.5, 17.2 ps     34.7, 13.0 ps
=================================  ================  ================

It swapped 30,276 cells, most of them LVT flip-flops to RVT, and the repairs
after it took part of that back, in 416 s. The power at TT comes from
``scripts/tree_power.tcl``, which reads sign-off's workload activity of
release 2.1 by pin name onto the database with placement parasitics (24.37
mW here against sign-off's 24.74 mW on the routed layout). The saving, 0.57
mW, is mostly the flip-flops' internal power, and leakage is a small part.
Setup was repaired after the swaps, so its faster cells came after this
database's hold repair and the hold fell, which is why the flow recovers
ahead of hold.

The first version of the procedure judged the clock network by slack alone.
Clock pins carry the slack of the paths that they clock, so in trial r2b it
moved the tree's 1,608 ``BUFx12f`` and 2,545 skew trim buffers from SLVT to
LVT and 191 clock gates to RVT. On release 2.1's tree that version gave 23.03
mW at TT (the tree's power from 8.63 to 7.82 mW) and 2.0% SLVT, but it
changes the tree's insertion delay and skew, which belong to the tree's own
scripts, so the clock network is now left alone. A tree built in LVT where
the insertion delay allows would save about 0.8 mW.

We also ran the Vt recovery in the routed-database ECO, with the ECO's 15 ps
setup margin, on release 2.1's routed ``release`` database and its final
SPEF (variant ``ecotest``, the ECO session alone). It swapped 32,659 cells,
the setup repair took 435 back and upsized 35, and the SLVT share fell from
9.4 to 1.8% and the leakage at SS from 1,927.5 to 540.4 uW. The session read
+15.0 ps of setup at SS after its repairs, but the result read -16.2 ps
on the same SPEF in a session of its own that read the database and the
SPEF and nothing else, where release
2.1's own first ECO round reads 16.7 ps both ways. Reading the SPEF again
after the swaps changed nothing in the session. The cause was not found, so
the ECO keeps no power recovery, and the tree's recovery takes the leakage
before routing. What stays in the ECO is that a Vt swap of its setup repair
keeps the cell's wires: the trial changed 52 cells and 167 nets, against 81
and 196 in release 2.1's first ECO round.

Repair buffers by kind
----------------------

Release 2.1's final database holds 5,990 ``place<N>`` buffers (537.8 um2,
2.44 mW at TT on the workload), 219 ``wire<N>`` (48.4 um2), 109
``load_slew<N>`` (14.5 um2) and 7 ``rebuffer<N>`` (0.8 um2), and no
``split<N>``. The ``place`` buffers come from the timing-driven global
placement's electrical repair (1,134 slew, 247 capacitance and 538 wire
length violations, 5,129 buffers, then 713) and the resize stage (210),
ahead of the stages that this work changes. The tree stage's
``repair_design`` with ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 inserted 105
buffers for 56 slew violations, and its setup repair with
``SETUP_SLACK_MARGIN`` 40 inserted 4 buffers and swapped 18 cells to a faster
Vt. Global route added 15 buffers and 66 Vt swaps. The setup margin therefore
costs a few buffers, and the slew and capacitance margins 105 buffers at the
tree. We found none that is not needed and changed none of these margins.
Of the ``place`` buffers' 2.44 mW, 2.10 mW is the switching of the wires that
they drive, which their drivers would switch without them.

Spare flip-flops of ``mac_clk`` and ``ring_clk``
------------------------------------------------

Release 2.0's figure of about 270 um is the farthest grid cluster from any
ungated leaf net of the domain. The spare check (``scripts/own/spare_check.py``) takes a domain's
spare flip-flops to be the nearest free one to each of its registers, since
that is the one an ECO on the domain's logic would take, and holds each to
40 um of an ungated leaf net of the domain after the tree. On release 2.1
those lie within 14.4 um (``mac_clk``) and 15.2 um (``ring_clk``)
(``runs/own_checks_r30.rst``), because the 25 um grid puts a spare flip-flop
near every register and the registers sit on their domain's leaves.

We tried flip-flop clusters of the domains' own anyway, in trial r1: a
script after global placement parted each domain's ungated registers into
two groups by place and put two ``SDFHx1`` and a ``TIELOx1`` next to the
register nearest each group's centre (0.1 um from it, legal after detailed
placement with 0.8 um of largest displacement). The grid already meets the
40 um, the extra clusters would need a second naming scheme in the spare
check and the metal-only ECO script, and so the script was left out of the
flow. After the tree on the 3.0 placement the spare check finds them within
12.7 um and 7.1 um (trial r2c below).

DRT-1231 retry
--------------

The retry of a detailed route that stops on a pin without access point
(DRT-1231), which unroutes the pin's net and routes again, was written out
twice, in ``mk/backend.mk`` for
the routed-database ECO and in ``mk/metal.mk`` for the metal-only ECO. Both
now call ``scripts/route_retry.sh`` with the variant's results and logs, the
log stem of the unrouting run and the ORFS command, and the metal-only ECO
adds ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` to its command. With a stub in place
of the ORFS command, two failed routes and a pass gave exit 0 with the first
two logs kept, four failures gave exit 1, and a failure without DRT-1231
gave exit 1 at once. No real route has run through it.

Trials
------

Each trial ran ``make cts BACKEND_FROM=<placement> BACKEND_VARIANT=<name>
BACKEND_THREADS=4`` in this build folder on a copy of a placed database
(the ``repair_r`` rows of ``runs/flow_runs.csv``).
Release 2.1's figures are from its own tree and global route databases
(``release/4_cts.odb``, ``release/5_1_grt.odb``), read with the same
scripts, so that the placement estimates and the global route parasitics are
taken alike.

* r1: release 2.1's placement (``base/3_place.odb``, with the trial spare
  flip-flop clusters added), this branch's first repair changes, the
  scan links in 2.1's stitch order. Power recovery was ``recover_power``,
  which stopped after 2,903 cells (RSZ-0142, 500 tries in a row without
  setup room).
* r2: the first placement of the 3.0 RTL (the 3.0 build's
  ``base/3_place.odb``), main's tree scripts of 4117de3 with the SRAM clock
  gates and the scan-link re-order, and ``recover_power`` over all endpoints
  (see above).
* r2b: as r2 with the Vt recovery in its place, in its first version, which
  also swapped the clock network's cells. Global route ran after it
  (``do-5_1_grt`` with ``HOLD_SLACK_MARGIN=0``, as ``make route`` runs it).
* r2c: as r2b with the clock network left alone, the flow of this branch,
  followed by global route.
* r3: as r2b with this branch's levers turned off on the command line
  (``TSS_SCAN_LINK_HOLD_MARGIN=20``, no Vt swaps for hold, no Vt recovery),
  which repairs as main does, to show what the re-order gives alone.

At the tree (placement parasitics, after ``cts_repair.tcl``):

=========================  ===========  ========  ========  ========  ========
                           release 2.1  r1        r3        r2b       r2c
=========================  ===========  ========  ========  ========  ========
hold buffers               12,031       2,876     11,017    1,029     757
hold-buffer area, um2      1,227.8      293.4     1,124.4   104.9     77.2
standard-cell area, um2    16,981.4     16,062.9  16,913    15,903    15,875
SLVT share                 9.3%         10.4%     12.4%     2.5%      6.5%
setup at SS, worst         37.1 ps      28.3 ps   38.9 ps   36.7 ps   36.1 ps
hold at SS, worst          45.5 ps      10.4 ps   45.4 ps   27.2 ps   35.0 ps
setup at FF, worst         360.0 ps     364.3 ps  353.9 ps  336.0 ps  334.1 ps
hold at FF, worst          17.2 ps      5.9 ps    15.6 ps   8.1 ps    7.8 ps
=========================  ===========  ========  ========  ========  ========

In r3 the functional passes inserted 842 buffers and the scan links 10,175
at the 20 ps margin, so the re-order alone leaves most scan links under the
margin. In r2c the functional endpoints took 511 and the scan links 244. On
r2b, by the pins that they feed, the buffers were 371 on scan inputs (37.8
um2), 353 on ``D`` pins (36.0 um2), 288 on logic gates (29.4 um2) and 17 on
SRAM inputs (1.7 um2). A fresh session on r2b's tree database read the same
setup and hold at SS (36.7 and 27.2 ps) as the flow's own report, with no
slew or capacitance violation.

The own checks on r2c's tree database (``scripts/own/run_tcl.sh`` with the
3.0 bars)::

    OWN hold_buffers: PASS 77.2 um2 in 757 buffers, 0.49% of 15875 um2 standard-cell area
        (5 hold repair runs logged, 757 buffers inserted), limits 615 um2 and 10%
    OWN vt_mix: PASS SLVT 6.5% of 111834 standard cells (LVT 10943, RVT 93662, SLVT 7229; ...), limit 35%
    OWN spare_check: PASS 97 clusters, 1358 cells; farthest standard cell from a spare type 23.8 um
        (limit 25); farthest cluster from an ungated core_clk leaf net 90.8 um; 16 mac_clk spare
        flip-flops within 12.7 um, 2 ring_clk spare flip-flops within 7.1 um of an ungated leaf net
        of their domain (limit 40 um); 0 misses

The clock tree check fails on the tree databases of both r2c and r3, with the
same figures, so the repair of this branch does not cause it: ``core_clk``
insertion 406 ps and skew 85 to 86 ps at SS on placement parasitics, and the
SRAM pins through their gates at 346 to 406 ps, against 350 ps and 80 ps.
The check also fails any database that is not routed.

At global route (global route parasitics):

=============================  ==============  ==============  ==============
                               release 2.1     r2b             r2c
=============================  ==============  ==============  ==============
standard-cell area             16,985.1 um2    15,927.4 um2    15,902.2 um2
SLVT share                     9.4%            2.8%            6.7%
cells' leakage at SS           1,927.5 uW      627.5 uW        1,420.0 uW
setup at SS, worst             30.3 ps         29.3 ps         23.5 ps
hold at SS, worst              34.6 ps         21.7 ps         28.0 ps
setup at FF, worst             310.2 ps        308.1 ps        289.9 ps
hold at FF, worst              11.4 ps         3.3 ps          6.2 ps
overflow                       0               0               0
=============================  ==============  ==============  ==============

Global route on r2c repaired 770 endpoints under the 40 ps setup margin (277
Vt swaps, 22 upsized cells, 36 buffers) against 89 on release 2.1, because
the Vt recovery leaves many paths just above the margin on the placement
estimate, and it found no hold violation at margin 0. Its setup at SS on
global route parasitics is 23.5 ps against release 2.1's 30.3 ps, and its
hold at FF 6.2 ps against 11.4 ps, below the ECO's 8 ps margin, so the ECO
will add some hold buffers on the extracted parasitics.

Not run, and open
-----------------

* No trial went past global route. Detailed route, the final report, the two
  ECO rounds and sign-off did not run, so there is no figure at SS, TT or FF
  on extracted parasitics, no ``cell_area_um2`` from sign-off and no power
  at TT on the workload for 3.0. The ECO ran as one session on release 2.1's
  database, without the routes after it.
* The cell power bar (22.2 mW) is not measured here. Release 2.1's hold
  buffers draw 0.22 mW at TT on the workload (analysis record) and the Vt
  recovery gives about 0.6 mW on release 2.1's tree, so the levers of this
  record give under 1 mW of the 2.5 mW that the bar needs.
* Hold at FF after global route is 6.2 ps on r2c, against 11.4 ps on release
  2.1, because of the 10 ps scan-link margin, and setup at SS 23.5 ps against
  30.3 ps. Release 2.1 went from 30.3 ps at global route to 16.4 ps at
  sign-off, so 3.0 may come closer to zero there. Sign-off hold at TT and in
  shift was not estimated.
* The cells' power at TT was measured on release 2.1's tree only, since the
  3.0 netlist's pins do not match release 2.1's workload activity by name.
* ``repair_timing -recover_power`` was not tried with a percentage of the
  endpoints, nor with its slew damage repaired by buffers on a routed
  database.
* The spare check was used as it is. The trial spare flip-flop clusters of
  r1 were not held to it, since their names are not the grid's.
