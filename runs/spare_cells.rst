spare_cells: the spare grid and its check, on release11's global placement
==========================================================================

Release 2.0 adds spare clusters after global placement (Symi-TSS specification,
Floorplan, Spare cells). The grid and the check were developed on the global
placement of release 1.1's base variant (``3_3_place_gp.odb`` of release11,
RTL of release 1.0, after the scan stitch), by sourcing
``flow/scripts/spare_cells.tcl`` on it in openroad and checking the result
with ``scripts/own/spare_check.py`` (``make own-spare``). These runs decided
the grid. None of them is a 2.0 layout, which the release run builds.

Grid
----

The first grid was square, 20 um, and took only grid cells that hold a whole
cluster. It treated the channels' soft blockages as blocked, so the channels
got no cluster, and a cell at a channel's foot lay 99 um from the nearest
spare. The soft blockages only keep the placer's logic out, so spares now go
there. A 29 um channel split by a grid line then left neither grid cell room
for a 6.75 um cluster, so a grid point now takes any place with the cluster's
centre in its grid cell. The figures below are the spare check's, at the
global stage (cells on no row, 602 of them over SRAMs or at pins, are left
out, since detailed placement moves them).

.. list-table::
   :header-rows: 1

   * - Grid (um)
     - Clusters
     - Farthest cell from a spare of each type
     - Verdict
   * - square 20, soft blockages blocked
     - 70
     - 99.2 um
     - fails
   * - square 20
     - 110
     - 27.9 um
     - fails
   * - square 20 x 18
     - 134
     - 21.5 um
     - passes
   * - square 22 x 18
     - 135
     - 24.8 um
     - passes
   * - brick 40 x 20
     - 74
     - 27.4 um
     - fails
   * - brick 36 x 18
     - 93
     - 25.0 um
     - passes, no margin
   * - brick 34 x 17
     - 97
     - 23.7 um
     - passes (taken)
   * - brick 32 x 16
     - 115
     - 22.5 um
     - passes

A brick grid, every other row shifted by half a brick, puts the grid points on
a diamond lattice, which covers a Manhattan reach with about half the points
of a square grid. With 34 x 17 um bricks, a separate sampling of every site of
every row every 0.5 um gave at most 24.04 um to a spare of each type (AOI22,
at the west core edge in the band), so every legal placement of the cells
passes the 25 um limit. Detailed placement of that database (openroad
``detailed_placement``, 8 s, no placement failure) gave 23.8 um with every
cell on a row, and the check passed at the final stage::

    OWN spare_check: PASS 97 clusters, 1358 cells; farthest standard cell from a spare type 23.8 um
    (limit 25); farthest cluster from an ungated leaf net core_clk 61.4 um, mac_clk 236.4 um,
    ring_clk 273.5 um; 0 misses; /tmp/spare/dp_34x17.odb

The 97 clusters take 1,358 cells and 177 um2. The ungated leaf nets of
``mac_clk`` and ``ring_clk`` lie at the east edge and under the north row, so
a spare flip-flop far from them would need a long clock wire in a later ECO.
The figures at the global stage give the clock's root net as the leaf, and the
final database gives the tree's leaf nets.

Picture: ``runs/spare_cells_dev.png`` (``scripts/spare_picture.py`` on the
legalized database; SRAMs grey, cells green, spare clusters red).

The check on bad inputs
-----------------------

On release11's final database, which has no spares::

    OWN spare_check: FAIL no spare cells in .../release11/6_final.odb

On a copy of the 34 x 17 database with a nand's output connected to a
design inverter's input, an XOR moved 13 nm off the site grid, an AOI22
removed, the BUFx4 of another cluster swapped to BUFx2 and a flip-flop's
``CLK`` moved to ``core_clk``, the check failed with 12 misses::

    MISS spare_0_5_nand0: not dont_touch
    MISS spare_0_7: 0 aoi cells, 1 wanted
    MISS spare_0_8_buf0: BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L wanted
    MISS spare_0_8_buf0: not dont_touch
    MISS spare_0_6_xor0: not on a row's site grid in the row's orientation
    MISS spare_0_6_xor0: overlaps spare_0_6_buf0
    MISS spare_0_6_buf0: overlaps spare_0_6_xor0
    MISS spare_0_5_nand0/Y: output loaded (bad_loaded)
    MISS spare_0_10_sdff1/CLK: on core_clk, which no tie cell of its cluster drives alone
    MISS spare_0_10_sdff1/CLK: on core_clk, which reaches a port
    MISS spare_0_10_sdff1/CLK: on clock net core_clk
    MISS input304: 36.44 um from the nearest aoi spare, over 25 um

Sign-off on the database with spares
------------------------------------

``signoff run signoff/tss.toml --early`` on the 34 x 17 global placement gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing
(``timed_endpoints=67414``), so the spare flip-flops, whose clock pins are
tied low, add no unconstrained endpoint. OpenSTA's ``check_setup -no_clock``
lists their 194 clock pins as unclocked, so CI's constraint check expects
exactly the spare flip-flops' ``CLK`` pins there.

``signoff run signoff/tss.toml --only equiv,structure`` on the legalized
database with spares, against release 1.0's synthesized netlist, passed both
(``equiv`` 6 of 6 items, compared with ``scan_en`` and ``scan_mode`` at 0;
``structure`` 7 of 7, with the 29 constant outputs and one unread input that
signoff/tss_block.toml already lists). The spares' open outputs and tied
inputs need no entry.
