====================
Symi-TSS integration
====================

Symi-TSS is delivered as one hard macro, ``tss``, and the chip carries four
copies. Each copy serves two 64GFC ports and has separate clocks, resets, AXI
read port and ring node. This document lists what the chip needs to know to
place, connect, time and power the block. Ports and registers are specified in
Symi-TSS interface.

Release 3.0 is a respin from RTL that recovers power and area and leaves the
ports, clocks, resets and registers as they are (Symi-TSS specification,
Release 3.0 power and area recovery). Two of its changes reach the chip. Each
SRAM is clocked through a clock gate inside the block, which ``scan_en`` opens
in ``shift``, and the scan chains are re-ordered after the clock tree. The
clock arrivals under Clocks, the power and IR drop under Power and IR drop,
and the chain table under Scan are those of release 3.0's layout
``release30``. Every other figure names the run it comes from, and was not
measured again on ``release30``.


Views
=====

``make views`` builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the layout, with the ASAP7 cells and SRAMs referenced by name
   * - LEF abstract
     - outline, pins on M4 (west and east) and M5 (north and south), supply
       pins on M9, and obstructions of the layers that the block uses
   * - Liberty
     - timing model of the routed block with extracted parasitics, one for
       SS and one for FF (see Timing models)
   * - netlist
     - the final gate-level Verilog with scan stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints per mode, ``func`` and ``shift``, with the reason for each
       timing exception. These are the project's own files, which need the
       sign-off installation's Tcl. ``make handoff-sdc`` writes stand-alone
       ones (see Constraints)

The die is 200.178 x 299.16 um, fixed from the scan-swapped floorplan. Signals inside
the block route on M2 to M7, and M8 and M9 carry its grid, so the chip routes
no signal over the block.


Pins
====

The pins sit where Symi-TSS specification, Pins, puts them, at a two-track
pitch (96 nm). The table is read from the final database of run release_r10
with OpenROAD, and the LEF abstract of that run has the same layers (925 pins
on M4, 92 on M5). Positions are pin centres in um from the die's lower left
corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - M4
     - 525
     - y 117.3 to 148.5 ``axi_*``, 149.4 ``core_clk``, 149.5
       ``core_rst_n``, 149.6 ``axi_rst_n``, 150.6 to 169.3 ``cmd_*`` and
       ``cpl_*``
   * - east
     - M4
     - 400
     - y 129.5 to 148.5 ``mac1_*``, 149.5 ``mac_clk``, 149.6 ``mac_rst_n``,
       150.6 to 169.6 ``mac0_*``
   * - north
     - M5
     - 42
     - x 98.1 to 102.0 ``ring_*``, with ``ring_clk`` at 100.3 and
       ``ring_rst_n`` at 100.4
   * - south
     - M5
     - 50
     - x 97.7 to 102.4 ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - supply
     - M9
     - 2
     - ``VDD`` and ``VSS`` each on nine full-height straps 1.6 um wide at a
       21.6 um pitch, ``VDD`` from x 6.88 and ``VSS`` from x 4.28


Port budgets
============

External delays are measured from the mean clock arrival at the block's
registers. The block is timed with the budgets below at SS with 5% OCV, and
the chip must meet the rest of each period outside. All inputs are driven
by ``BUFx4_ASAP7_75t_L`` and all outputs see 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``axi_*``
     - ``core_clk``
     - 625 ps
     - 625 ps
     - west
   * - ``cmd_*``, ``cpl_*``
     - ``core_clk``
     - 500 ps
     - 500 ps
     - west
   * - ``mac0_*``, ``mac1_*``
     - ``mac_clk``
     - 1.0 ns
     - 1.0 ns
     - east
   * - ``mac0_rrdy``, ``mac1_rrdy``
     - ``mac_clk``
     - 0.9 ns
     -
     - east
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - north
   * - every port in ``shift``
     - 100 MHz
     - 5 ns
     - 5 ns
     -

``core_rst_n``, ``axi_rst_n``, ``mac_rst_n`` and ``ring_rst_n`` are
asynchronous inputs that end on a synchronizer inside the block and have no
external budget.
``ring_node_id`` is a static strap, timed as a ring input.

Constraints
===========

The project's SDCs find their objects through Tcl procedures and take the
mean clock arrival from a procedure of the sign-off installation, so a timer
without that installation cannot read them. ``make handoff-sdc`` reads each
mode's SDC on the final database and writes a stand-alone one to
``build/handoff/VARIANT/tss_MODE.sdc``. It holds the clocks and their
uncertainties, the clock transition limit, case analysis, drivers and loads,
the derates, one input or output delay per port, and every exception with
the comment that gives its reason in the project's SDC. Times are in ps and
capacitances in fF.

Each delay names a reference pin, the clock pin of a register, and OpenSTA
adds that register's late arrival to a max delay and its early arrival to a
min delay, so one file serves every corner of the flat block. Sign-off picks
the register nearest the mean at each corner alone, while OpenSTA keeps one
reference pin for a port. The stand-alone SDC therefore names, for each clock,
a register whose arrivals differ from those of sign-off's two picks by nearly
the same amount at SS and at FF, and moves the delays by the mean of that
difference. On release_r10 (release_eco of the clean ``make signoff`` of
commit dc44f92), the layout of every figure below unless another is named,
the ``core_clk`` input delays move by -6.00 ps (max) and -4.50 ps (min) and
the output delays the other way, and the budgets then count from sign-off's
arrivals within 0.31 ps at both corners. A timer of the Liberty model has no
such pin and adds these arrivals instead. They are measured from the clock
port with its ``BUFx4_ASAP7_75t_L`` driver.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS late / early
     - FF late / early
   * - ``core_clk``
     - 297.7 / 253.1 ps
     - 189.7 / 164.3 ps
   * - ``mac_clk``
     - 111.4 / 93.5 ps
     - 70.8 / 60.1 ps
   * - ``ring_clk``
     - 96.4 / 82.9 ps
     - 61.5 / 53.3 ps

For example, ``cmd_valid`` at SS then gets an input delay of 500 + 297.7 ps
for setup and 0 + 253.1 ps for hold, and ``cpl_valid`` an output delay of
500 - 297.7 ps for setup and 0 - 253.1 ps for hold.

In a bare OpenSTA (the kit's cells, the SRAM model, the final netlist and
SPEF, one corner a session) the stand-alone SDCs give sign-off's worst setup
and hold slack within 0.31 ps at SS and FF in both modes (run handoff_sdc).
Before the delays were moved, no single register came within 1 ps of both
picks on release_r10, and the check failed by 1.13 ps on the setup of
``cpl_ready`` at FF. OpenSTA needs one change to the kit's Liberty for that.
The kit's clock gates pass the fall at ``GCLK`` only ``when : "(ENA) +
(!ENA * SE)"``, and OpenSTA then clocks no register behind a gate whose
``SE`` is held at 1. In ``shift`` those registers go untimed, and the worst
hold read 42.6 ps at SS and 14.7 ps at FF on release_r8_eco instead of 21.0
and 6.6. The hand-off scripts read a copy of each SEQ library without that
condition, as sign-off does.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Insertion delay inside the block
   * - ``core_clk``
     - 800 MHz
     - middle of the west edge
     - at most 350 ps at every sink
   * - ``mac_clk``
     - 450 MHz
     - middle of the east edge
     - at most 350 ps at every sink
   * - ``ring_clk``
     - 100 MHz
     - north edge
     -

The chip balances ``core_clk`` at the top against the framer and host-fabric
blocks, using the block's insertion delay from its Liberty view. ``mac_clk``
comes from the SerDes quad and ``ring_clk`` from the ring, and both are
asynchronous to ``core_clk`` and to each other. The block schedules no clock
offset, so its SRAM clock pins arrive with its registers (Skew schedule). In
``shift`` all three clocks run at 100 MHz from their ports.

The top's ``core_clk`` tree must be balanced to the whole range of the
block's sinks, registers and SRAM clock pins alike. The own clock-tree check
measured the ranges below on release 3.0's layout ``release30``, on
extracted parasitics. Each figure is a sink's late clock arrival in the
``func`` SDC, with its 5% late derate, from the clock port through the
``BUFx4_ASAP7_75t_L`` driver that the SDC puts on every input. The Liberty
model leaves that driver out (Timing models). Each SRAM is clocked through
its own clock gate in the block, and its clock pin is the sink. The check
covers ``core_clk`` and ``mac_clk`` only. The ``ring_clk`` row is release
1.0's (run release_r10, measured in a separate OpenROAD session) and was not
measured again.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS min / max
     - FF min / max
   * - ``core_clk`` registers
     - 14,753
     - 286.0 / 337.3 ps
     - 181.2 / 217.4 ps
   * - ``core_clk`` SRAM clock pins (estimate)
     - 12
     - 282.4 / 313.6 ps
     - 177.9 / 200.0 ps
   * - ``mac_clk`` registers
     - 804
     - 101.2 / 118.0 ps
     - 62.3 / 80.1 ps
   * - ``ring_clk`` registers (release_r10)
     - 106
     - 94.9 / 97.5 ps
     - 59.9 / 62.6 ps

The SRAM clock pins load their branches with the pin capacitance of the
typical-only SRAM model, so their arrivals are estimates.

Clock pins
----------

The block is signed off with ``BUFx4_ASAP7_75t_L`` driving each clock pin
(the SDC's driver, with an input transition of 0), and its clock tree meets
the 125 ps transition limit only with that driver. The clock pins are
therefore not part of the range of the timing models (Timing models, Range).
The top must drive each clock pin at least as strongly, so that the transition
at the pin is no slower than the figure below, and the models' clock arcs hold
only at that transition. The figures are from the flat block of release11
(bare OpenSTA, extracted parasitics). The column with the model's pin
capacitance is what a timer of the Liberty model computes for the same
driver, with the pin's capacitance as a lumped load.

.. list-table::
   :header-rows: 1

   * - Pin
     - Capacitance (SS / FF)
     - Transition at the pin, rise / fall, SS
     - Same, FF
     - With the model's pin capacitance, rise, SS / FF
     - Worst transition in the tree, SS
   * - ``core_clk``
     - 29.2 / 30.2 fF
     - 101.3 / 78.4 ps
     - 48.2 / 42.1 ps
     - 106.4 / 51.9 ps
     - 121.6 ps (``clkbuf_0_core_clk/A``)
   * - ``mac_clk``
     - 10.2 / 10.7 fF
     - 38.6 / 32.9 ps
     - 19.7 / 18.2 ps
     - 51.7 / 25.7 ps
     - 38.8 ps (``clkbuf_0_mac_clk/A``)
   * - ``ring_clk``
     - 18.7 / 19.2 fF
     - 66.4 / 53.6 ps
     - 29.7 / 26.3 ps
     - 76.1 / 37.1 ps
     - 83.5 ps (``clkbuf_0_ring_clk/A``)

The capacitance is that of the Liberty views, which equals the extracted
capacitance of the pin's net. In release 1.1 the worst clock transition in
the block was 121.6 ps at the input of the ``core_clk`` root buffer, against
the limit of 125 ps, and only with the SDC's ``BUFx4_ASAP7_75t_L`` on the pin.
The root buffer sits at the end of the long wire from the pin, so a weaker
driver or more wire at the top breaks the limit and moves the block's
insertion delays. Moving the root buffer to the pin, which would take the
top's driver out of the tree's transition, is a choice for the clock tree's
owner and has not been made.


Timing models
=============

The chip times the block with Liberty models, an early one for hold and a
late one for setup at each corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
There is no TT model. ``make handoff-models`` writes them for a variant from
its final netlist and SPEF, the stand-alone ``func`` SDC (Constraints) and
the views of ``make views``, to ``build/handoff/VARIANT/views``, or next to
the views with ``HANDOFF_MODEL_DIR=build/flow/views/VARIANT``.

.. list-table::
   :header-rows: 1

   * - File
     - Read with
     - Times
   * - ``tss_slow_late.lib``
     - ``read_liberty -max``
     - setup at SS
   * - ``tss_slow_early.lib``
     - ``read_liberty -min``
     - hold at SS
   * - ``tss_fast_late.lib``
     - ``read_liberty -max``
     - setup at FF
   * - ``tss_fast_early.lib``
     - ``read_liberty -min``
     - hold at FF

Both files of a pair hold the same arcs and the same setup and hold
constraints. They differ only in the clock-to-output delays, so a timer that
reads the late file alone times output hold with the late delay, which is
optimistic. Each model holds the setup and hold of every input against its
clock as a table in the input's transition, one clock-to-output delay of
every output by load, the pin capacitances, and the insertion delay of each
clock from its pin (``core_clk`` 188.0 to 273.6 ps at SS and 126.3 to
181.6 ps at FF on release11, rising edge).

``make views`` writes ``tss_slow.lib`` and ``tss_fast.lib`` with OpenSTA's
``write_timing_model``, one corner a session, from the ``func`` SDC without
``set_driving_cell``. These base models must not be used to time the chip.
Each output has one clock-to-output arc, the late one, which a timer reads
for hold as well, the setup and hold of the inputs are scalars without the
OCV derates, because ``write_timing_model`` sets the SDC's derates aside while
it runs, and the clock arcs are taken with an ideal transition at the pin.
``make handoff-models`` characterizes the early and late models from them.
At every point of the grid below, each functional port's slack is timed in
the flat block and in a one-cell wrapper of the base model, and the arcs are
set so that the wrapper gives the flat slack:

* the setup and hold of an input become a table in the input's transition,
  with one index point at the transition that each grid point gives at the
  pin, for rising and falling data apart, and every entry of a table is then
  raised by the table's largest miss when one of its points is left out and
  interpolated from its neighbours (up to 2.77 ps on release11);
* the late and the early clock-to-output table of an output get the grid
  loads as index points, each plus the pin's own capacitance, which OpenSTA
  adds to the load, and keep the shape of the base table above 20 fF;
* each clock's insertion delay is the flat block's earliest and latest
  register clock arrival, less the clock's arrival at the pin with the SDC's
  driver.

The arcs therefore carry the block's 5% OCV, and a derate that the top puts
on the model's cell is counted on top of it. The setup arcs of the four reset
inputs carry the SDC's 1,250 ps bound to their synchronizers, which ignores
clock latency, measured against the clock of each input.

Range
-----

The models hold over the range of port conditions below, in ``func`` at SS
and FF. The top may load every port but the clock pins with 1 to 20 fF and
drive every functional input with any of ``BUFx2_ASAP7_75t_L`` to
``BUFx8_ASAP7_75t_L`` (LVT, as the SDC's driver) through that load. The
transitions that this gives at the block's input pins were taken from the
drivers' Liberty tables at each corner, at an input transition of 0 as in
the SDC, with the load plus the pin's capacitance (5.7 to 25.3 fF at SS) as
the driver's load. OpenSTA computes the same values in the wrapper, for
example 156.0 ps for ``BUFx2_ASAP7_75t_L`` at 1 fF on ``cmd_valid`` at SS.
The table gives the smallest and largest over the functional inputs, for
rising and falling data together.

.. list-table::
   :header-rows: 1

   * - Driver
     - 1 fF, SS
     - 20 fF, SS
     - 1 fF, FF
     - 20 fF, FF
   * - ``BUFx2_ASAP7_75t_L``
     - 32.8 to 156.0 ps
     - 109.1 to 265.8 ps
     - 17.8 to 72.4 ps
     - 59.8 to 123.1 ps
   * - ``BUFx4_ASAP7_75t_L``
     - 24.8 to 83.6 ps
     - 62.0 to 138.7 ps
     - 12.9 to 40.0 ps
     - 33.7 to 65.8 ps
   * - ``BUFx8_ASAP7_75t_L``
     - 18.1 to 47.3 ps
     - 37.4 to 75.5 ps
     - 9.4 to 23.9 ps
     - 20.7 to 37.8 ps

The input transitions of the range are therefore 18.1 to 265.8 ps at SS and
9.4 to 123.1 ps at FF, each port's own part of it following from its pin
capacitance. The clock pins keep the SDC's driver (Clocks, Clock pins), and
the setup, hold and clock-to-output arcs hold only at the clock transition
given there.

The models are characterized and checked at twelve points of each corner:
loads of 1, 5, 10 and 20 fF on every port but the clock pins, each with
``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L`` and ``BUFx8_ASAP7_75t_L`` on
every functional input. OpenSTA 3.1.0 takes the larger of a port's
``set_load`` and the extracted capacitance of its net, not their sum, so a
flat session of the SDC as written sees no external load at any input (every
input net has more than 5 fF), and at an output the larger of 5 fF and the
net's own capacitance. The flat sessions of the grid therefore put each load
into a copy of the SPEF, as a capacitor at the port node
(``scripts/handoff/spef_load.py``), and the wrapper, which has no parasitics,
adds it with ``set_load``. Between the grid
points the tables interpolate. At one transition a weak driver on a light
load and a strong driver on a heavy load can need constraints a few ps apart,
which the margin on the constraint tables covers. A single run between the
grid points (2.5, 7.5 and 15 fF, with ``BUFx3_ASAP7_75t_L`` and
``BUFx6f_ASAP7_75t_L``) found the models at most 0.69 ps optimistic there
(run handoff_range). ``make handoff`` does not repeat that run. Below 1 fF,
above 20 fF or with a weaker driver the arcs extrapolate. A top that loads or
drives a port outside the range should time that port flat.

``make handoff-model-check`` reads each pair in the wrapper, with the
stand-alone SDC's clocks, drivers, loads, case analysis and budgets and the
reference arrivals above, and compares the slack of every functional port
with that of the flat block at every grid point of each corner: setup and
hold of inputs, max and min of outputs, for rising data, falling data and
the worse of the two. It fails when a model is more than 2 ps optimistic in
any of them at any point, when a port, point, arc or row is found on one side
only, or when the two files of a pair differ in their arcs. The clock ports
are not compared, since their slack is that of paths inside the block, and
neither are the scan ports. On release11 the check fails on the release 1.1
models and passes on the models that ``make handoff`` now builds from the same
layout and views (run handoff_range). The table gives, for each interface, the
largest optimism of the 1.1 models over the grid and the largest difference
that remains in the new models in either direction.

.. list-table::
   :header-rows: 1

   * - Interface
     - 1.1 models, optimistic by (SS / FF)
     - New models, pessimistic by (SS / FF)
     - New models, optimistic by (SS / FF)
   * - west AXI read master
     - 66.5 / 26.0 ps (input setup)
     - 1.32 / 0.59 ps
     - 0.00 / 0.00 ps
   * - west commands and completions
     - 63.8 / 25.0 ps (input setup)
     - 2.50 / 2.61 ps
     - 0.00 / 0.00 ps
   * - east MAC ports
     - 65.1 / 25.6 ps (input setup)
     - 0.91 / 0.85 ps
     - 0.00 / 0.00 ps
   * - north register ring
     - 33.0 / 36.2 ps (output max)
     - 2.77 / 2.42 ps
     - 0.00 / 0.00 ps
   * - resets
     - 28.7 / 14.1 ps (setup)
     - 0.54 / 0.26 ps
     - 0.00 / 0.00 ps

The 1.1 models were worst at ``BUFx2_ASAP7_75t_L`` with 20 fF, and even at
the SDC's own driver and 5 fF they were up to 17.9 ps optimistic at SS,
because they were characterized against a flat session that did not see the
5 fF. The pessimism left in the new models is that of the margins on the
constraint tables, at most 2.77 ps at SS and 2.61 ps at FF, and of input
transitions closer than 0.01 ps at two grid points, which share one index
point with the larger constraint. The clock-to-output tables are exact at the
grid points.

The models leave out:

* every path inside the block, the SRAMs' included;
* ``shift`` (see Scan ports below);
* hold at the reset inputs, which have no hold check in ``func``;
* recovery and removal, pulse width and clock gating checks, which all stay
  inside the block;
* the clock transition limit and any limit on the port pins (no
  ``max_transition`` or ``max_capacitance``);
* any clock transition other than the signed-off one (the constraints have no
  clock transition axis);
* the output transitions, which stay those of ``write_timing_model`` and are
  not compared;
* power;
* arcs for the 29 outputs that are tied constant (``axi_araddr[4:0]`` and
  others).

Scan ports
----------

The models have no arcs for ``shift``. ``scan_en`` and ``scan_mode`` have
none, because ``func`` holds them at 0, and the arcs of ``scan_in`` (setup
only) and ``scan_out`` are those of ``write_timing_model`` and are not
compared. The top times the scan ports flat. In ``shift`` it reads the
block's netlist and SPEF in place of the model, with the block's constraints
from the stand-alone shift SDC that ``make handoff-sdc`` writes
(``build/handoff/VARIANT/tss_shift.sdc``): all three clocks at 100 MHz,
``scan_en`` and ``scan_mode`` held at 1, the derates and the block's
exceptions. A chain from a neighbour's ``scan_out`` into ``scan_in`` is then
timed register to register, setup and hold. The SDC's port budgets (5 ns each
way) apply when the block is timed alone. In ``func`` the top must hold
``scan_en`` and ``scan_mode`` at 0.


Resets
======

All four reset inputs are active low and asynchronous. Each must stay asserted
for at least 8 ``ring_clk`` cycles (80 ns, or 64 ``core_clk`` and 36
``mac_clk`` cycles) with all clocks running, and may be released in any
order. A domain runs from the third rising edge of its clock that samples its
reset high, or the fourth when the synchronizer resolves late. The 80 ns
covers the longest need in the block, which the table gives from Symi-TSS
specification, Minimum reset length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed
     - Set by
   * - ``core_rst_n``
     - 22.5 ns
     - capture in ``core_clk``, then two ``ring_clk`` cycles for the ring
       node, which answers busy
   * - ``ring_rst_n``
     - 20 ns
     - capture in ``ring_clk``
   * - ``mac_rst_n``
     - 6.9 ns
     - capture in ``mac_clk``, then two ``core_clk`` cycles
   * - ``axi_rst_n``
     - 2.5 ns
     - capture in ``core_clk``

* At power-up, assert all four together.
* ``core_rst_n`` may be asserted alone at any time. Live exchanges are dropped
  without completion, so the front-end processor must treat each OX_ID that
  had no completion as lost. The registers return to their reset values and
  must be written again. ``cmd_ready`` rises after the 256-cycle context
  sweep. A frame descriptor that the MAC has not taken at the reset stays
  offered. The port stays disabled until that frame has returned its R_RDY
  as well (Symi-TSS interface, Cut frames).
* ``mac_rst_n`` resets the MAC side of both ports and may be asserted alone.
  Exchanges that lost frames complete with status 4, and both ports restart
  with their initial credit.
* ``ring_rst_n`` resets only the ring node and may be asserted alone.
* ``axi_rst_n`` is tied to the ARESETn of the fabric port. It may be asserted
  without the other resets, but only together with the fabric port's own
  reset. The block forgets the reads it is owed, so beats that the fabric
  still returned after the reset would find no read. Every read outstanding
  at the reset, and an AR not yet taken, ends as a host read error, and its
  exchange completes with status 3 after its decided frames. Only reads whose
  bytes the block no longer needed, and reads left over from a core reset,
  end without error.

``mac_rst_n`` serves both MAC ports of a copy together, so a link reset of one
port also restarts the other. The four copies have independent resets.


Register ring
=============

Each copy is one node of the register ring. ``ring_node_id`` must be strapped to
a different value for each node on a ring, and a node adds one ``ring_clk``
cycle of latency to each word. A packet is 10 words, and the response comes
back in words 8 and 9 of the same packet.


Power and IR drop
=================

The block's supply pins are on M9, where the chip's mesh feeds it. M8 and M9
straps inside the block carry the supply down through stacked vias to the M5
and M6 straps and the M1 and M2 rails. Power and IR drop are taken on the
testbench's sustained workload at TT (0.7 V), with the cells' activity from
gate-level simulation. The SRAM model states a clock energy of 2.69 pJ per
cycle and 0.13 mW of leakage, and sign-off adds 5 mW at 800 MHz to each of the
12 SRAMs on top of that. All the figures of this section rest on that SRAM
power, so they are estimates. On release 3.0's layout ``release30`` the
sign-off power check gave:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - whole block
     - 87.5 mW
   * - 12 SRAMs
     - 68.6 mW (60.0 mW from 5 mW each, 8.6 mW from the SRAM model, whose
       clock is gated in the block)
   * - standard cells
     - 18.9 mW (clock tree and clock gates 6.8 mW, flip-flops 6.5 mW,
       logic 5.5 mW)
   * - leakage, included above
     - 1.77 mW, of which 1.55 mW is the SRAM model's

The block's limit is a static IR drop of 3% per rail, measured from its M9
pins. That figure covers the block alone. The chip's grid adds the drop
from the bumps to those pins, so the drop seen at the block's cells inside the
chip is the sum of the two, and the chip must budget its grid for that sum.
The sign-off IR check of ``release30`` measured the block's part as below,
with the power above.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop from the M9 pins
     - Worst at
   * - ``VDD``
     - 7.4 mV (1.05%)
     - context SRAM of bank 5, (190.7, 256.0) um
   * - ``VSS``
     - 8.6 mV (1.22%)
     - the same SRAM

Both rails are worst at the same place, so a cell there sees 15.9 mV (2.3%)
less supply than the chip delivers at the block's pins.


Scan
====

Every flip-flop is a scan flip-flop. The 24 chains are stitched by location,
and each stays in one clock domain, so no lockup latches are needed. Chain N
runs from ``scan_in[N]`` to ``scan_out[N]``. The flip-flops have only a QN
output, so a chain of odd length shifts out the complement of what went in.
The own scan-shift check of release 3.0's layout ``release30`` shifted through
every chain of the final netlist without a mismatch and counted no SRAM
access in shift. The chains are re-ordered after the clock tree, a leaf's
flip-flops together, so their order differs from release 2.1's. The table is
the chain table of ``release30``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12, 14, 16, 18
     - ``core_clk``
     - 702
     - as shifted in
   * - 1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 20
     - ``core_clk``
     - 703
     - inverted
   * - 21, 22
     - ``mac_clk``
     - 402
     - as shifted in
   * - 23
     - ``ring_clk``
     - 106
     - as shifted in

``scan_en`` selects shift and is also the test enable of every clock gate, so
every register is clocked while it is 1. In ``shift`` all three clocks run at
100 MHz from their ports, and capture uses the functional constraints.
``scan_mode`` reaches no cell. The resets need no test control, because they
are synchronous and their synchronizers are scanned like any other register,
so the RTL leaves the port unread and the final netlist of ``release30``
connects nothing to it. It can be tied as Symi-TSS interface gives it (1 in test), and
its value has no effect.

From release 1.1 the SRAMs are held while ``scan_en`` is 1, and the own
scan-shift check counts no SRAM access during shift. Capture cycles still reach
the SRAMs, so after a scan test the block must be reset as at power-up, and
the core reset's context sweep writes every context idle again (Symi-TSS
specification, Access rules). Release 1.0 read and wrote the SRAMs at the
100 MHz shift clock.

Shift power was not simulated. It is estimated from the sign-off power report
of run release_r10 and the SRAM model, as the table shows, so every figure in it
is an estimate. The logic's share is the least certain, because it assumes
that the logic toggles in proportion to the flip-flops that feed it. Glitches
are left out, as in the workload figure.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Part
     - Shift, 100 MHz
     - How it was estimated
   * - 12 SRAMs
     - 12.3 mW
     - 5 mW each scaled from 800 to 100 MHz with an access in every cycle
       (7.5 mW), plus the SRAM model's clock energy at 100 MHz (3.2 mW) and
       its leakage (1.5 mW), counted as sign-off counts them at the workload
   * - clock tree
     - 2.5 mW
     - every clock buffer and gate clocked at 100 MHz with the gates open, at
       its energy per clock edge in the workload
   * - flip-flops
     - 4.0 mW
     - all 15,670 clocked at 100 MHz with half their outputs toggling in each
       cycle, at an energy per clock edge and per output transition fitted to
       each flip-flop's power and activity in the workload
   * - logic
     - 11.8 mW
     - the workload's dynamic logic power (6.0 mW) times 1.97, the ratio of
       flip-flop output toggles in shift (0.5 per cycle at 100 MHz) to those
       in the workload (0.032 per cycle at 800 MHz)
   * - standard-cell leakage
     - 0.3 mW
     - as in the workload
   * - whole block
     - 31 mW
     -

The four copies draw about 125 mW if they shift together. No IR analysis was
run for ``shift``. The estimate is release 1.0's. From release 1.1 the SRAMs
are held in shift, so the 7.5 mW of their accesses falls away, and it was not
estimated again.


Estimates
=========

The following figures rest on abstract or typical-only models and are
estimates:

* SRAM timing. The kit gives a typical view only, so the SRAM's cell delays get
  a 10% derate both ways at all corners, and every SRAM-dependent timing
  figure is an estimate.
* SRAM clock-pin arrivals, which load the clock tree with the typical-only
  model's pin capacitance.
* IR drop and power, the SRAM power and the leakage, which use the SRAM
  model's clock energy and leakage plus 5 mW per SRAM at 800 MHz in place of
  a characterized power model.
* Shift power, which is scaled from the workload and from the same SRAM power.
