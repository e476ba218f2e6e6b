backend_r3: first clock tree and routing of the full RTL
=========================================================

This run took the placed database of flow_r2 (RTL of about 19:05, 24 scan chains, placed
WNS +17 ps at SS, hold +3 ps at FF) through the clock tree, routing and the final layout as
variant r3, with ``flow/backend.mk`` as the design configuration. The RTL is still being
changed, so this is a first pass to find the back end's problems, not a sign-off candidate.
The flow_r2 synthesized netlist was overwritten by a later synthesis before this run began,
so the netlist written from the placed database (``3_place.v``) stands in for it.

Clock tree
----------

``cts_prepare.tcl`` sets the clock wires to M5's resistance and capacitance and takes the
twelve SRAM clock pins off ``core_clk``. The tree is built from BUFx12f cells, and
``cts_finish.tcl`` hangs each SRAM clock pin on the nearest leaf net of the register tree.
``cts_repair.tcl`` then reads ``tss.sdc`` again over the built tree and repairs setup and
hold at both corners in a session of its own. Figures below are on placement parasitics with
M5 clock wires, functional mode:

==============================  ===================  ===================
figure                          SS                   FF
==============================  ===================  ===================
core_clk setup WNS              +1.9 ps              +285.2 ps
mac_clk / ring_clk setup WNS    +465.1 / +525.7 ps   +771.0 / +721.7 ps
hold WNS                        -34.7 ps             -72.9 ps
hold TNS                        -1.08 ns (122)       -12.18 ns (627)
core_clk arrivals               299 to 442 ps        177 to 289 ps
SRAM clock pins                 413 to 442 ps        271 to 289 ps
mac_clk arrivals                118 to 128 ps        65 to 75 ps
==============================  ===================  ===================

Every remaining hold miss ends on an SRAM write-data pin (``u_payload.g_bank[*]`` and
``u_ctx_store.bank[*]`` ``wd_in``). The SRAM clock pins lie up to 100 um from the leaf
buffers in the band, so they are the tree's latest sinks, 85 to 114 ps after the register
mean at SS, and the fakeram's 50 ps hold then needs more delay than repair could place on
those pins::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15317 hold buffers.
    [INFO FLW-0944] after repair, fast corner: setup 305.6 ps, hold -72.9 ps

A second tree that hung the SRAM pins one level higher was worse (a 400 ps slew on the
longer wire, hold -113.6 ps at FF, 16,177 hold buffers), so the first was kept. Before the
repair, 13,515 endpoints missed hold, most of them scan inputs between neighbours in a
chain, and the worst (-138 ps) were ring-to-core register handshake paths, which the SDC
times as synchronous.

Two faults cost time. Timing in the tree builder's session crashed OpenROAD (signal 11)
in ``sta::Properties::getProperty(PathEnd*)``: a path end from ``find_timing_paths`` is
freed by the next search, so each slack must be read at once. The repair now runs in its
own session from ``4_1_cts.odb``.

Global route
------------

Global routing on M2 to M7 (clock nets on M4 to M7) had no overflow, with 26.3% of the
resources used and 1,239,042 um of wire. Setup on global-route parasitics started at
-30.3 ps on 106 endpoints (``u_cpl_queue.entry_data[*]``, clock-gate enables in the chunk
table) and repair ended at +3.3 ps. The first attempt also repaired hold there, but it ran
at 15 iterations a minute with its worst slack fixed at -48.7 ps on an SRAM write-data pin,
so it was stopped after 15 minutes and global routing was run again with setup repair only.
ASAP7 has no antenna rules, and ``check_antennas`` reported nothing.

Detailed route (stopped)
------------------------

Detailed routing started from the global route at 21:46 on 8 threads and was still
running when the working session ended, so no routed database, GDS or sign-off run
exists for this variant. The router's violation counts after each pass were::

    0th pass  37,909
    1st pass  11,864
    2nd pass  10,956
    3rd pass   5,277

It was in its 4th optimization pass, about 9 minutes a pass, at 20 GB. Nothing
after detailed routing (fill, final report, GDS, views, the full ``signoff run``, the
own checks on the final layout) was run.

Detailed route
--------------

Detailed routing started at 21:48 on 8 threads, after 6.5 minutes of pin access. The
router's violation count fell quickly at first and then stalled:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          49,877      14.3
1          12,372      13.3
2          11,391      11.2
3          5,285       6.4
4          5,065       2.3
=========  ==========  =======

The report after iteration 5 (``5_route_drc.rpt-5.rpt``) shows where they are. Of 5,065
markers, 4,613 are M4 spacing and rect-only markers within 1 um of the west and east die
edges, and 451 are on M5, on the north and south pin rows. Only one lies inside the core.
Every one names a port net (``axi_rdata`` 768, ``mac0_data`` and ``mac1_data`` 384 each,
``cmd_data`` 384, and so on)::

    violation type: Metal Spacing
        srcs: net:axi_arlen[4] net:axi_arlen[5]
    violation type: Rect Only
        srcs: net:axi_arlen[5]
        bbox = (0.0240, 119.8080) - (0.0720, 119.8320) on Layer M4

The pins are 0.048 um squares on every second M4 track (``flow/scripts/pins.tcl``), and the
router cannot reach them without breaking M4's spacing and rectangle rules. Rerouting does
not change the pin shapes, so the run was stopped at 22:44 in its sixth iteration, and no
routed database, final database or GDS was written. The pin shapes are the fix (pins as long
as the track's minimum area needs and drawn as the kit's pin rectangles, or a wider pitch),
and the next pass has to start from a placement with them.

Checks
------

The own checks were run on the databases that exist, not on a final one:

===================  ======  ===============================================================
check                result  figure
===================  ======  ===============================================================
hold buffers         PASS    6.80% (15,317 buffers, 1,117 of 16,418 um2), global route
Vt mix               PASS    SLVT 9.1% of 121,490 cells (LVT 25,306, RVT 85,182), global route
utilization          FAIL    55.9% on the placed database (target 54 within 1); the floorplan
                             database of this netlist was overwritten
clock tree           FAIL    insertion 442 ps at SS on the SRAM clock pins, skew 143 ps,
                             on placement parasitics (the check wants extracted ones)
clock slew           not run no final database
scan shift, reset X  not run no final netlist
===================  ======  ===============================================================

The full sign-off run (``make signoff-full``) needs the final database and GDS, so it was
not started. Nothing here is extracted, and no figure above is a sign-off figure.

Open
----

- Pin shapes on M4 and M5 at the die edge, which stop detailed routing.
- SRAM clock pins as the latest sinks (up to 114 ps after the register mean at SS), which
  breaks the 350 ps insertion cap and the SRAM write-data hold at FF. A buffer placed next
  to each SRAM clock pin (``insert_buffer -load_pins``), fed from a net one or two levels
  up, would move the long wire ahead of a strong driver and bring the pins back to the mean.
- Gated branches: without the SRAM pins, the register arrivals still spread by about 97 ps
  at SS (332 to 429 ps with the platform's clock-wire estimate), so the 80 ps skew limit is
  missed without the SRAMs too.
- The ring-to-core register handshake is timed as a synchronous path (hold -138 ps before
  repair), which costs hold buffers. Its exception belongs in the constraints.
