====================
Symi-TSS integration
====================

Symi-TSS is delivered as one hard macro, ``tss``, and the chip carries four
copies. Each copy serves two 64GFC ports and has separate clocks, resets, AXI
read port and ring node. This document lists what the chip needs to know to
place, connect, time and power the block. Ports and registers are specified in
Symi-TSS interface.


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
   * - ``axi_*``, ``axi_rst_n``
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

``core_rst_n``, ``mac_rst_n`` and ``ring_rst_n`` are asynchronous inputs that
end on a synchronizer inside the block and have no external budget.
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
measured the ranges below on run release_r10, on extracted parasitics. Each
figure is a sink's late clock arrival in the ``func`` SDC, with its 5% late
derate, from the clock port through the ``BUFx4_ASAP7_75t_L`` driver that the
SDC puts on every input. The Liberty model leaves that driver out (Timing
models). The check covers ``core_clk`` and ``mac_clk`` only, so
``ring_clk`` was measured the same way in a separate OpenROAD session on the same database
and SPEF.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS min / max
     - FF min / max
   * - ``core_clk`` registers
     - 14,760
     - 276.4 / 320.8 ps
     - 171.6 / 204.3 ps
   * - ``core_clk`` SRAM clock pins (estimate)
     - 12
     - 275.3 / 302.4 ps
     - 175.6 / 197.9 ps
   * - ``mac_clk`` registers
     - 804
     - 103.9 / 118.5 ps
     - 63.2 / 78.7 ps
   * - ``ring_clk`` registers
     - 106
     - 94.9 / 97.5 ps
     - 59.9 / 62.6 ps

The SRAM clock pins load their branches with the pin capacitance of the
typical-only SRAM model, so their arrivals are estimates.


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
clock, one clock-to-output delay of every output by load, the pin
capacitances, and the insertion delay of each clock from its port without the
driver (``core_clk`` 207.2 to 263.1 ps at SS and 140.1 to 178.3 ps at FF).

``make views`` writes ``tss_slow.lib`` and ``tss_fast.lib`` with OpenSTA's
``write_timing_model``, one corner a session, from the ``func`` SDC without
``set_driving_cell``. These 1.0 models are optimistic and must not be used to
time the chip. Each output has one clock-to-output arc, the late one, which a
timer reads for hold as well, and the input arcs leave out the OCV derates,
because ``write_timing_model`` sets the SDC's derates aside while it runs. The
early and late models start from them and keep their load tables, pin
capacitances and clock arcs. Every arc of a functional port is then moved by
a constant, for rising and falling data apart, so that the port's slack in a
one-cell wrapper equals the flat block's in ``func`` at the SDC's drivers,
loads and budgets: setup and hold for inputs, the late clock-to-output for
max and the early one for min. The arcs therefore carry the block's 5% OCV,
and a derate that the top puts on the model's cell is counted on top of it.
At SS the input setup constraints rose by 14 to 49 ps and the hold
constraints by 4 to 22 ps. The early clock-to-output came out 37 to 71 ps
below the 1.0 delay, and the late one moved by -4.9 to +10.6 ps.

The setup arcs of the four reset inputs carry the SDC's 1,250 ps bound to
their synchronizers, which ignores clock latency, measured against the clock
of each input. ``ring_rst_n`` thus has a setup constraint of 8.58 ns against
the 10 ns ``ring_clk`` at SS. The 1.0 models timed these inputs against the
full clock period instead.

The models leave out:

* every path inside the block, the SRAMs' included;
* ``shift`` (see Scan ports below);
* hold at the reset inputs, which have no hold check in ``func``;
* recovery and removal, pulse width and clock gating checks, which all stay
  inside the block;
* the clock transition limit and any limit on the port pins (no
  ``max_transition`` or ``max_capacitance``);
* the dependence of setup and hold on the input slew (the constraints are
  scalars);
* power;
* arcs for the 29 outputs that are tied constant (``axi_araddr[4:0]`` and
  others).

``make handoff-model-check`` reads each pair in a wrapper with the block as
its one cell, with the stand-alone SDC's clocks, drivers, loads, case
analysis and budgets and the reference arrivals above, and compares the slack
of every functional port with that of the flat block at the same corner: setup
and hold of inputs, max and min of outputs, for rising data, falling data and
the worse of the two. It fails when a model is more than 2 ps optimistic in
any of them, when a port, arc or row is found on one side only, or when the
two files of a pair differ in their arcs. The clock ports are not compared,
since their slack is that of paths inside the block, and neither are the scan
ports. On release_r10 the check fails on the 1.0 models and passes on the
early and late models built from them. The table gives, for each interface, the
largest optimism of the 1.0 models and the largest difference that remains in
either direction. On release11, the release 1.1 layout, the early and late
models that ``make handoff`` builds from its own views pass the same check,
with at most 0.01 ps left in either direction on every interface and corner
(run 8 of release 1.1).

.. list-table::
   :header-rows: 1

   * - Interface
     - 1.0 models, optimistic by (SS / FF)
     - Early and late models, pessimistic by (SS / FF)
     - Early and late models, optimistic by (SS / FF)
   * - west AXI read master
     - 66.6 / 39.6 ps (output min)
     - 0.01 / 0.01 ps
     - 0.01 / 0.01 ps
   * - west commands and completions
     - 71.0 / 41.9 ps (output min)
     - 0.01 / 0.01 ps
     - 0.01 / 0.01 ps
   * - east MAC ports
     - 64.7 / 33.5 ps (output min)
     - 0.01 / 0.01 ps
     - 0.01 / 0.01 ps
   * - north register ring
     - 43.6 / 24.3 ps (output min)
     - 0.01 / 0.01 ps
     - 0.01 / 0.01 ps
   * - resets
     - 8,545.9 / 8,512.3 ps (setup)
     - 0.00 / 0.00 ps
     - 0.00 / 0.00 ps

The 1.0 models were also up to 49.0 ps optimistic in input setup at SS and
34.0 ps at FF (``cpl_ready`` at both). The early and late models carry no
pessimism beyond rounding at the SDC's conditions, 5 fF on every output and
``BUFx4_ASAP7_75t_L`` driving every input. Away from those conditions they
follow the tables of ``write_timing_model``. The flat block and the models
were timed once more with 20 fF on every output and ``BUFx2_ASAP7_75t_L`` on
every input but the clocks (on release_r10). The models were then optimistic by up to 23.3 ps
in output max (``ring_out_data[0]`` at FF), 14.5 ps at the MAC outputs and
7.3 ps in input setup, while their output min turned up to 19.6 ps
pessimistic. A chip
that loads or drives the block's ports differently from the SDC should time
those ports flat, or keep that margin.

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
  offered. If the MAC takes it only after the old frames have all returned
  their R_RDYs, the link partner can receive one frame more than
  ``initial_credit`` (Symi-TSS interface, Cut frames).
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
power, so they are estimates. On run release_r10 the sign-off power check gave:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - whole block
     - 113.2 mW
   * - 12 SRAMs
     - 88.5 mW (60.0 mW from 5 mW each, 28.5 mW from the SRAM model)
   * - standard cells
     - 24.8 mW (clock tree 8.8 mW, flip-flops 9.8 mW, logic 6.1 mW)
   * - leakage, included above
     - 1.86 mW, of which 1.55 mW is the SRAM model's

The block's limit is a static IR drop of 3% per rail, measured from its M9
pins. That figure covers the block alone. The chip's grid adds the drop
from the bumps to those pins, so the drop seen at the block's cells inside the
chip is the sum of the two, and the chip must budget its grid for that sum.
The sign-off IR check of run release_r10 measured the block's part as below,
with the power above.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop from the M9 pins
     - Worst at
   * - ``VDD``
     - 10.0 mV (1.42%)
     - context SRAM of bank 5, (190.7, 256.0) um
   * - ``VSS``
     - 11.6 mV (1.66%)
     - the same SRAM

Both rails are worst at the same place, so a cell there sees 21.6 mV (3.1%)
less supply than the chip delivers at the block's pins.


Scan
====

Every flip-flop is a scan flip-flop. The 24 chains are stitched by location,
and each stays in one clock domain, so no lockup latches are needed. Chain N
runs from ``scan_in[N]`` to ``scan_out[N]``. The flip-flops have only a QN
output, so a chain of odd length shifts out the complement of what went in.
The own scan-shift check of run release_r10 shifted through every chain of the
final netlist without a mismatch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - ``scan_out``
   * - 0, 7, 14
     - ``core_clk``
     - 702
     - as shifted in
   * - 1 to 6, 8 to 13, 15 to 20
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
so the RTL leaves the port unread and the final netlist of release_r10 connects
nothing to it. It can be tied as Symi-TSS interface gives it (1 in test), and
its value has no effect.

The SRAMs' enables and write enables are not gated by ``scan_en``. While the
chains shift, the SRAMs follow whatever the shifting registers present, so
they are read and written at the 100 MHz shift clock and lose their contents.
The own scan-shift simulation shows them enabled during shift. After a scan
test the block must be reset as at power-up, and the core reset's context
sweep writes every context idle again (Symi-TSS specification, Access rules).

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
run for ``shift``.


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
