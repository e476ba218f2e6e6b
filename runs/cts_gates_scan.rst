Tree stage of release 3.0: gated SRAM branches, scan re-order, far-load nets
============================================================================

Release 3.0 clocks every SRAM through its own clock gate (``clock_gate`` in
``sram_256x128``, an ICGx1 with scan_en as test enable). The tree stage now keeps that gate
in the branch. ``cts_prepare.tcl`` finds each gate as the driver of the macro's clk net and
takes its CLK off core_clk before the tree is built, with GCLK left on clk.
``sram_clock.tcl`` then places the gate beside the macro's clk pin, puts the branch buffer
(BUFx6f) between GCLK and clk, and feeds the gate's CLK from the tree net that brings the
pin to the register mean, with a repeater on a branch over 120 um. The gate's enable is
checked for setup at the gate's CLK, which runs ahead of the pin by the gate and the
buffer, and ``cts_report.tcl`` logs that slack for the twelve gates.

After the tree, ``scan_order.tcl`` re-orders the scan links. Each domain's flops run from
later to earlier clock arrival (fast corner, early), with the flops of a leaf net together,
the next group or flop being the nearest one within 5 ps of the latest one left. The order
is cut into the domain's chains at their stitched lengths, so ports, domains and lengths
stay as stitched at global placement. The new chain table, with each chain's inversion,
goes to the variant's ``scan_chains.rpt``, which the scan shift check now reads.

All runs below are ``make cts BACKEND_FROM=... BACKEND_VARIANT=... BACKEND_THREADS=4`` from
a copy of the branch at the commit named, and all figures are the 4_2_cts_repair log's, on
placement parasitics.

Runs
----

=======  ==========================  =========  ============================================
run      placement                   commit     what it tried
=======  ==========================  =========  ============================================
dev21    release 2.1                 cae7723    re-order, clock split repeated at 80 ps
r30a     release 3.0                 9760cad    gated SRAM branches, pull-in put-back at 100
r30b     release 3.0                 116847c    r30a with the scan_out net renamed
r30c     release 3.0                 3564e40    pull-in put-back at 80 ps, SRAM repeater at 60 um
r30d     release 3.0                 9df8934    r30c with the SRAM repeater at 120 um again
r30n     release 3.0                 9df8934    r30d without the scan re-order
=======  ==========================  =========  ============================================

The release 3.0 placement is the one written to the lead build at 18:06 (``3_place.odb``,
copied into this build). Release 2.1's tree stage (its own ``4_2_cts_repair.log`` and
``4_cts.odb``) is the reference.

SRAM branches (r30d, slow corner)
---------------------------------

Arrivals, transitions and slack are in ps. The register mean is 312.7 ps. Every pin is
within -9.1 and +12.7 ps of it (release 2.1: -8.9 to +9.7 ps of 289.1 ps, without gates),
and the latest is 325.4 ps against the 350 ps cap. The gate's CLK arrives 61 to 66 ps ahead
of its pin.

==============  ========  =========  ============  =============  ========  =========
SRAM            pin       from mean  gate in slew  gate out slew  pin slew  ENA setup
==============  ========  =========  ============  =============  ========  =========
ctx bank 0      303.5     -9.1       76.6          24.6           37.9      +240.5
ctx bank 1      314.5     +1.8       46.5          21.4           38.1      +238.1
ctx bank 2      312.3     -0.4       39.7          24.2           38.1      +226.5
ctx bank 3      315.4     +2.7       47.6          21.4           38.3      +328.0
ctx bank 4      325.4     +12.7      37.5          24.1           37.9      +250.9
ctx bank 5      304.3     -8.3       50.0          21.6           38.0      +240.9
ctx bank 6      307.5     -5.2       51.2          24.3           38.1      +275.5
ctx bank 7      306.0     -6.7       55.7          21.7           38.2      +270.2
payload bank 0  310.2     -2.5       57.1          24.3           38.0      +828.8
payload bank 1  316.6     +4.0       37.4          21.2           38.1      +871.0
payload bank 2  310.6     -2.0       43.4          24.1           38.2      +883.1
payload bank 3  315.0     +2.4       36.1          21.2           38.3      +833.2
==============  ========  =========  ============  =============  ========  =========

Every enable meets setup at SS after the repair. The context banks' worst path starts at
``u_picker.port[1].picker.wr_xid[5]`` (+226.5 ps into bank 2), the payload banks' at their
``bank_ce_q`` registers. On release 2.1's tree (its 4_cts.odb) we checked with its own
clock gates that the flow's timer gives an ICG enable a setup check (a "clock gating-check
end-point") while scan_en is free, as it is in ``tss.sdc``. ``cts_report.tcl`` stops the
stage if a gate's enable has none.

Timing and hold buffers
-----------------------

=================================  ==================  ==================  ==================
                                   release 2.1 tree    r30n (no order)     r30d
=================================  ==================  ==================  ==================
setup / hold before repair, SS     -77.5 / -33.1       -79.4 / -33.3       -94.1 / -29.2
setup / hold before repair, FF     +359.7 / -44.8      +337.7 / -28.8      +337.7 / -27.8
setup / hold after repair, SS      +37.1 / +45.5       +41.0 / +43.1       +40.7 / +42.3
setup / hold after repair, FF      +360.0 / +17.2      +355.8 / +17.4      +354.6 / +17.1
hold buffers, scan input (SI)      11,162 / 1,139.2    11,377 / 1,161.0    9,919 / 1,012.3
hold buffers, functional input     108 / 11.0          76 / 7.8            77 / 7.9
hold buffers, SRAM input           9 / 0.9             0                   0
hold buffers, port path            344 / 35.1          328 / 33.5          325 / 33.2
hold buffers, other logic input    142 / 14.5          99 / 10.1           133 / 13.6
hold buffers, several classes      266 / 27.0          278 / 28.3          215 / 21.9
hold buffers in all                12,031 / 1,227.8    12,158 / 1,240.7    10,669 / 1,088.9
=================================  ==================  ==================  ==================

Slack is in ps, buffers as count / um2. A buffer takes the class of the endpoints that
its chain of hold buffers feeds, and counts as a port path where the chain starts on an
input port's net. Release 2.1's 12,063 buffers (1,230 um2) include 32 that its global
route and ECO rounds added.

On the same placement and tree, the re-order (r30d against r30n) saves 1,458 SI buffers and
148.7 um2, 12.8% of that class. 14,300 of 15,647 links now lie within one leaf net (6,056
before), the worst capture lateness fell from 16.3 to 4.8 ps, and the links' length grew
from 26.4 to 41.3 mm (1,047 mm of routed wire in release 2.0).

Why the re-order saves little
-----------------------------

We measured the hold slack of every SI endpoint at FF on release 2.1's built tree, before
the skew trim and the repair (its 4_1_cts.odb, placement parasitics), against the capture
flop's lateness:

=================================  =======  =============  =====================
link                               links    median slack   under the 20 ps margin
=================================  =======  =============  =====================
within one leaf, lateness -5..5    5,829    19.7 ps        3,020
two leaves, lateness -5..5         7,889    7.4 to 9.5 ps  6,688
two leaves, lateness 5..40         972      -1 to -39 ps   948
two leaves, earlier capture        956      14 to 48 ps    496
=================================  =======  =============  =====================

A link whose flops share a leaf keeps its whole clock path common, and still has only
about 20 ps of hold at FF, right at the repair's 20 ps margin. A link between two leaves
loses the derates on both branches and needs a buffer unless its capture comes 20 ps or
more earlier, which the 30 ps leaf window of the skew trim rarely allows. The re-order
removes the late links and most links between leaves, but about half of the links within
a leaf still fall under the margin, so SI buffers stay near 10,000. They would pass
sign-off's hold without a buffer; whether scan links need the flow's full margin is for
the hold repair to decide.

Far-load tree nets
------------------

Release 2.0's routed-database ECO split ``delaynet_11_core_clk`` (132.8 ps at its loads).
The builder had made it with four loads. The skew trim's pull-in then took out
``delaybuf_10_core_clk`` and hung its eight leaf buffers on it (eleven loads up to 115 um
away, 123.3 ps on the estimate), and the tree-stage split kept eight of them on the
unmoved driver (104.7 ps). The pull-in now puts a buffer back when its input net would
exceed 80 ps at its loads on the estimate, since routed tree nets read up to 1.32 times
their estimate in release 2.0 and the ECO splits above 110 ps. On r30d it put back three
(``delaybuf_26``, ``delaybuf_23``, ``delaybuf_6``), the split found nothing over 100 ps, and
one tree net of several loads stayed over 80 ps (``delaynet_6_core_clk``, 81.4 ps, which an
SRAM repeater joined after the pull-in). In r30b, without the put-back at 80 ps,
``delaynet_24_core_clk`` had taken ten loads and read 97.6 ps.

The put-back has a cost. The delay buffers that stay keep their groups late, so the trim
reference rose from 324.6 to 327.7 ps, the trim inserted 2,653 buffers instead of 2,297,
145 leaf groups stayed more than 30 ps early after its four rounds (52 in r30b), and the
register mean moved from 306.8 to 312.7 ps, 6 ps nearer the insertion cap.

What failed on the way
----------------------

- dev21 repeated the split until no net was over 80 ps. Each copy loaded its parent net,
  and the split climbed to ``clknet_0_core_clk`` (211.9 ps before its own split); a
  core_clk path was then launched at 341.6 ps and captured at 299.6 ps, -130.9 ps at SS
  after repair. The loop was taken back (01c8f5d).
- dev21's first re-order moved the input of a repair buffer that drove both a scan_out
  port and a FIFO row's logic onto another flop's QN, so that flop drove the row's logic
  (-517.2 ps into ``mac_data[57]``). A scan_out port on a net that carries logic now gets
  a buffer of its own. r30a then wrote 13 logic nets under their port's name, which Icarus
  read as 13 drivers of scan_out; such a net is now renamed.
- r30c gave every SRAM branch a repeater (60 um), and the feed choice left ctx bank 5 at
  341.6 ps, 25.6 ps after the mean; r30d went back to 120 um.

Checks run
----------

- Own scan shift check on r30b and r30d's ``4_cts.odb`` with their chain tables:
  ``PASS 24 chains, longest 703 flops, 792 bits compared, 0 mismatches; 12 SRAMs, 0
  accesses in shift; ... 19 chains invert, inversion checked against the chain table``.
- ``scan_chains.py`` was seen to fail on r30a's netlist with chain 0's inversion flipped in
  the table (``chain 0: inverts 0 in the netlist, 1 in the chain table``) and on a table
  that gives the inversion for some chains only.

Not run
-------

Routing, the final stage, the routed-database ECO and sign-off were not run on these
trees, so that the ECO splits no net is an expectation from the estimates above, not a
result, and the SRAM pin arrivals, transitions and enable slacks are placement figures.
The own clock tree and clock transition checks need a sign-off run's parasitics and were
not run. The metal-only ECO (``mk/metal.mk``) still reads the base stitch report, which no
longer matches the chains after the tree.
