=================
Symi-TSS releases
=================

Symi-TSS is handed to chip integration as releases of the hard block ``tss``.
A release is named by its commit, because the repository carries no tags, and
it is built and signed off from that commit with its own command, in a fresh
clone with an empty build folder. Releases 1.0, 1.1, 2.0, 2.1 and 3.0 are
signed off.
Release 2.0, a respin from RTL with release 1.1's changes in the RTL and spare
cells in the layout, is signed off on layout release_eco2 at commit 87c8042.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Release
     - Commit
     - Layout
     - Built and signed off by
   * - 1.0
     - 8f4af93
     - release_r10
     - ``git checkout 8f4af93``, then ``make signoff THREADS=12 BACKEND_THREADS=12``
   * - 1.1
     - a00742b
     - release11
     - ``git checkout a00742b``, then ``make release-1.1 THREADS=12
       BACKEND_THREADS=12``, whose last step is ``make release-1.1-signoff``
   * - 2.0
     - 87c8042
     - release_eco2
     - ``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record``,
       then ``signoff run signoff/tss.toml --release``
   * - 2.1
     - 1e78764
     - release21
     - ``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record``,
       then ``signoff run signoff/tss21.toml --release``

Each commit builds its own release only. Since commit a8cc88e the RTL, bench,
SRAM model and reference model on main carry release 1.1's changes, and the
1.1 patch machinery is gone from it, so neither earlier release can be built
from main.


Release 1.0
===========

Build and sign-off
------------------

Release 1.0 is commit 8f4af93 on layout release_r10. The layout was built by
one ``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` from
a fresh clone of commit dc44f92 with an empty build folder, 2 h 21 min to the
end of its own checks (``runs/release_r10.rst``). ``signoff run
signoff/tss.toml`` on release_r10 ended in SIGNOFF PASS with 27 checks passed
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and
every own check passed (``runs/release_r10/``). ``signoff run signoff/tss.toml
--release`` on the same layout at commit 8f4af93, which differs from dc44f92
only in documents, run records and the hand-off SDC script, also ended in
SIGNOFF PASS, with 29 checks passed, the lock and the comparison of 18 figures
with ``runs/signoff.csv`` among them (``runs/release_r10/signoff_release.txt``).

At commit 8f4af93, ``make signoff`` builds release_r10 and runs ``signoff run
signoff/tss.toml`` and the own checks. Commits up to 20457c6 change only the
README and the run records. Later commits up to df6fc0a add release 1.1
beside release 1.0 and keep the 1.0 RTL, bench and flow scripts, so ``make
signoff`` on them builds the same layout. From commit 412e982 on, however,
their scan shift check counts SRAM accesses in shift and fails on release 1.0
(7,669 accesses), which is what release 1.1 fixes.

.. figure:: ../runs/tss_final_r10.png
   :alt: Routed layout of run release_r10, six SRAMs side by side along the
         north edge and six along the south edge, logic in the band between,
         signal wires on M2 to M7

   Run release_r10, final database of the ECO stage. Routing view of the
   flow's final report (``final_routing.webp.png``), halved with ImageMagick
   (``convert -resize 50% -colors 32``).

Contents
--------

At commit 8f4af93 the repository contains:

* the RTL frozen at dc44f92, with the SRAM and clock-gate models it simulates
  with
* the testbench and its twelve runs, the Murphi models and the Python reference
  model with its tests
* the flow scripts, constraints and sign-off configuration, from which ``make
  signoff`` builds and judges release_r10 (GDS, netlist, LEF, Liberty and SPEF
  at SS and FF, and the SDC of each mode) and ``make handoff`` writes the
  stand-alone SDCs
* the specification, interface, integration notes, skew schedule, models and
  design review in doc/, and the run records and layout picture in runs/

The views are build results, not committed files. At that commit every figure
of the integration notes is from release_r10.

What release 1.0 closed
-----------------------

* Specification, interface, integration notes, design review (R1 to R13, S1 to
  S6), Murphi models and the Python reference model with its tests.
* Full-size RTL of every unit with 24 scan chains, frozen at dc44f92. The bench
  passes all twelve runs on the RTL and on the final netlist (gate-level
  simulation), both figures at their goals, and covers 99.0% of lines and
  98.5% of branches. The reset runs follow the table in Symi-TSS
  specification, Reset tests: each reset alone in mid-traffic, an access at the
  first edge after each reset on every port it concerns, the 15 combinations at
  minimum length, and resets in each cycle of the ring handshake, the FIFO
  transfer and the R_RDY crossing (``runs/reset_tests.rst``).
* Floorplan at 54%, scan chains stitched by location in each domain (21
  core_clk chains of 702 or 703 flops, 2 mac_clk chains of 402, 1 ring_clk chain
  of 106) with a buffer at every scan port, clock trees with the builder's
  surplus delay buffers taken out, a skew trim, and SRAM clock branches with a
  repeater where they are long. Routing is on M2 to M7 with the grid on M8 and
  M9, followed by the routed-database ECO over the kept wires (``make eco``),
  GDS and the hand-off views (``make views``: GDS, LEF, Liberty and SPEF per
  corner, each corner in a session of its own from an SDC without
  set_driving_cell, the netlist, and the SDC per mode). The stand-alone SDCs
  are checked in a bare OpenSTA (``make handoff``).
* Setup and hold in both modes at SS, TT and FF on extracted parasitics, slew,
  capacitance, clock transition, port skew, clock checks, crossings,
  equivalence of the final netlist with the RTL, DRC, LVS, IR drop and power,
  all passed by ``signoff``.
* The project's own checks (scan shift through every chain, four-state reset,
  insertion delay and skew, scheduled offsets, hold-buffer area, Vt mix,
  utilization, clock transition), each seen to fail once on a bad input.

Known misses and weaknesses
---------------------------

* Four mutants survive (3, 18, 21 and 27), each after three attempts
  (``runs/mutants_r9.rst``). release_r10 has the same survivors.
* The Liberty models are optimistic against the flat block, in output hold by
  up to 71 ps at SS and in input setup by up to 49 ps
  (``runs/handoff_models.rst``). Release 1.1's early and late models replace
  them.
* Hold at FF is +7.63 ps, on an SRAM write-data pin whose timing rests on the
  typical-only SRAM model. SRAM path timing, IR drop and power are estimates
  for the same reason and because sign-off adds 5 mW per SRAM. Shift power
  (about 31 mW) is an estimate scaled from the workload.
* The worst clock transition is 121.6 ps at SS against 125 ps, at the root
  buffer's input behind the driver that the SDC assumes on ``core_clk``.
* The testbench's netlist runs have no cell delays, so a synchronizer that
  resolves one edge late is not simulated. Two faults in the reset logic are
  not caught by the reset steps (``runs/reset_tests.rst``).
* CI took 38 minutes in ``.ci/run`` of commit d726ea7 from a fresh clone with
  an empty HOME (function 7, flow 37, early sign-off 2), against 63 minutes
  before the function checks ran beside the flow and the 20 aimed at. Global
  placement took about 19 of the flow's minutes, most of it in the first
  timing-driven repair, which rebuilds the buffer trees that the stage removes.
  Five variants were tried and none was adopted (``runs/place_time.rst``).
* The ECO over the kept wires can stop on a pin without access point
  (DRT-1231) on a net that it did not touch. The stage then removes that net's
  wire and routes again, which cost 7 minutes in release_r10.
* DRC is judged on the 126 of 630 windows that sign-off samples.
* The scan shift check passed on release_r10 while its simulation log held 214
  messages of the SRAM model about an unknown write enable or address with chip
  enable high from the start of shift. The chains compare clean.

Noticed and left alone in release 1.0:

* The frame counter of each port is read as two 16-bit registers, so a read
  during traffic can pair the halves of two counts. The interface gives the
  read sequence (high, low, high again), and the counter stays as it is in
  release 1.1.
* A descriptor whose host address plus length passes 2^40 is taken, and its
  reads wrap to address 0. Release 1.1 refuses it.
* The SRAMs read and write in shift, so they lose their contents and toggle at
  100 MHz (Symi-TSS integration, Scan). Release 1.1 holds them.


Release 1.1
===========

Release 1.1 is commit a00742b on layout release11. It is the block's first
change after hand-off, made as a functional ECO on release 1.0's routed
database (Symi-TSS specification, AXI reads and Scan, and Symi-TSS
interface, Read-command descriptor).

Changes
-------

* A descriptor whose host address plus length passes 2^40 is refused with
  status 2, and one that ends exactly at 2^40 is taken. The check reads the
  registered descriptor and ranks with the other field checks, so status 2
  still wins over status 1.
* ``sram_256x128`` holds the macro's ``ce_in`` at 0 while ``scan_en`` is high,
  so the twelve SRAMs neither read nor write in shift (about 7.5 mW of the
  estimated 31 mW of shift power). Capture cycles still enable them.
* The hand-off views carry an early and a late Liberty model for each corner,
  characterized from flat timing. ``make handoff`` fails on a functional port
  more than 2 ps optimistic in ``func`` (Symi-TSS integration, Timing models).
* The scan shift check counts SRAM accesses while ``scan_en`` is high and fails
  on any.
* The bench gains four steps: ``address_range`` (end of run ``addresses``),
  ``scan_hold`` (end of ``reset_min``), ``flush_stall`` (end of
  ``cut_frames``), which reaches the two flush branches of ``frame_issue``
  that the 1.0 bench missed, and ``desc_fill`` (end of ``credit_latency``),
  which fills each port's descriptor FIFO and catches mutant 32
  (``runs/eco_bench.rst``). The first two fail on the 1.0 RTL.

Build and sign-off
------------------

The make targets, patches, scripts and sign-off configuration named in this
section exist at commit a00742b: ``make release-1.1``, ``make
release-1.1-signoff``, ``make eco-src``, ``make eco-design``, ``make
eco-sim``, ``make eco-model-test``, ``make patch-cells``, ``make
patch-synth``, ``make patch-layout``, the patches in ``eco/``, the patch
scripts in ``flow/scripts/`` and ``signoff/tss_eco.toml``. Commit a8cc88e
removed them from main, where release 1.1's changes are part of the RTL.

At commit a00742b, ``make release-1.1 THREADS=12 BACKEND_THREADS=12`` from a
fresh clone rebuilds release 1.0's final database from the unchanged 1.0
sources, applies the patches in ``eco/`` to a copy of the RTL, bench and model,
synthesizes that copy, and runs the ECO on the 1.0 database (``make
patch-layout``). Its last step, ``make release-1.1-signoff``, builds no layout.
It runs ``signoff run signoff/tss_eco.toml`` with the views and the own checks
beside it, and then ``make handoff`` on the views and the sign-off's figures.
Each part runs, and any failure fails the target. Run alone on a built ECO
layout, ``make release-1.1-signoff`` continues a stopped ``make release-1.1``.
``signoff run signoff/tss_eco.toml -D layout=release11 -D start=release_eco
--release`` then judges the release bars on the built layout.

Release 1.1 is signed off on layout release11 (``runs/release11.rst``):

* ``make release-1.1 THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` ran
  from a fresh clone of f102e8b with an empty build folder (run 7). It rebuilt
  release 1.0's final database with release_r10's figures and made the ECO,
  and was stopped at the start of its sign-off, 5 h 52 min in, since that
  machine ran each stage 1.8 to 2.7 times slower than the one that built
  release_r10.
* In the next session, in the same clone and build folder at bd31a98 (which
  adds the bench step ``desc_fill`` and the target ``release-1.1-signoff``, and
  changes no RTL, flow or ECO file), ``make eco-design``, ``make patch-synth``
  (its netlist byte for byte run 7's) and ``make release-1.1-signoff
  THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` ran in 1 h 0 min
  (run 8). ``signoff run signoff/tss_eco.toml`` ended in SIGNOFF PASS with 29
  checks passed (antenna, rebuilt, levels, faults and record not applicable),
  every own check passed, and ``make handoff`` passed (``runs/release11/``).
* ``signoff run signoff/tss_eco.toml -D layout=release11 -D start=release_eco
  --release`` at a00742b ended in SIGNOFF PASS with 30 checks passed, the lock
  and the comparison of 18 figures with ``runs/signoff.csv`` among them
  (``runs/release11/signoff_release.txt``). ``signoff/pending`` was empty.

The frozen check's figures are 106 cells added, 0 removed, 11 resized (Vt
swaps in place), 0 moved and 235 nets rerouted, with ports, placement, pins,
pin order, outline and clock tree unchanged. Setup is +21.1 ps at SS
(release_r10 +24.6 ps), on the context SRAM enable path (+42.8 ps before the
enable gate), and hold is +7.62 ps at FF (+7.63 ps). The table in Results of
releases 1.0 and 1.1 gives every figure of both releases, and
``runs/release11.rst`` the same table in full. The README's layout picture
(``runs/tss_final_r11.png``) is of run 7's final database, the one that run 8
signed off.

How the ECO was built
---------------------

* At commit a00742b the 1.0 RTL, bench, model and flow scripts are unchanged,
  so ``make signoff`` there still builds release 1.0. The RTL, bench and model
  changes are patches in ``eco/`` that ``make eco-src`` applies to a copy
  (``build/eco/src``), and ``make eco-design`` writes that copy's design file,
  which ``signoff/tss_eco.toml`` names.
* The patch is defined by its boundaries. The range check
  (``eco/layout/range_check.sv``, 82 cells in SLVT with a Han-Carlson carry
  tree) reads intake's command register and takes over the loads of the one
  gate that says the weight field is 0, so a descriptor past 2^40 is refused
  like any other bad field. An ``AND2x2`` and an ``INVx1`` in SLVT sit at each
  SRAM's ``ce_in``. Every new cell and net is named ``eco11_*``. ``equiv``
  compares the result with the synthesis of the patched RTL.
* ``flow/scripts/patch_add.tcl`` places the new cells in free sites next to
  their pins and legalizes them with every 1.0 cell locked. Global and detailed
  routing route the changed nets over the kept wires, and
  ``flow/scripts/patch_repair.tcl`` repairs on the extracted parasitics by Vt
  swaps in place and hold buffers only. Fill, the final report, the slew Vt
  swap, GDS and views follow.
* ``signoff/tss_eco.toml`` includes the same locked limits, with a ``[frozen]``
  table (start at release 1.0's final database, with ports, placement, pins,
  pin order, outline and clock tree kept) and goals on the patch size (at most
  120 cells added and 279 nets rerouted) and on setup and hold (at least
  -15.5 ps and -32.4 ps, 40 ps below release_r10, the most that the enable
  gate was expected to cost).

Kept from release 1.0 are every 1.0 cell in its place and orientation (11 of
them swapped to another Vt in place), the ports and their pins, the outline,
the floorplan and power grid, the clock trees (insertion, skew and clock
transition figures unchanged), every wire that the patch did not touch apart
from 49 nets beside its own that detailed routing moved, the hold buffers (no
new one), the scan chains and their order, the functional and shift SDCs, and
the 1.0 RTL, bench, model and flow scripts.

Known misses and weaknesses
---------------------------

* The release run is runs 7 and 8 in one clone and one build folder, not one
  uninterrupted ``make release-1.1``. On that machine the target takes about
  6 h 50 min (5 h 48 min to the ECO's views, 1 h 0 min for its sign-off part),
  which with ``signoff run --release`` after it does not fit in one working
  session. Between the two runs only the bench step
  ``desc_fill``, the target ``release-1.1-signoff`` and documents changed, and
  the patched synthesis came out byte for byte the same.
* In run 8, ``make handoff`` first reused the stand-alone SDCs and models that
  the session before had written on the same layout. Run again with them
  removed, it passed with byte-identical models. Since commit 3269efc it keeps
  a hash of its inputs and makes every step again when they change.
* Three mutants survive on the patched copy (3, 18 and 27, as in release 1.0),
  and 10, 20 and 21 are set aside by the tool's rule, so 27 of 30 are caught.
  Mutant 32 (a read-pointer Gray decode bit of the descriptor FIFO) survived
  the copy's first mutants run and is caught by ``desc_fill``. Five control
  mutants survive (93, 95, 96, 106 and 109).
* The bench's 12 runs took 25.7 s of the 40 s that sign-off allows in run 8
  (33.7 s on a loaded machine before).
* ``scan_hold`` shows the enable gate at the context SRAMs only, because
  without traffic the payload SRAMs are idle in RTL simulation. The scan shift
  check covers all twelve on the netlist.
* The early and late models match flat timing at the SDC's loads and drivers
  only. At 20 fF and ``BUFx2`` drivers they were up to 23 ps optimistic
  (``runs/handoff_models.rst``).
* The context SRAM enable path is now the block's worst setup path.
* With the checks of the patched copy, added at commit f102e8b, CI passed in
  80 minutes (4,812 s) on the landing of commit 22d5db9, and in 87 minutes in
  ``.ci/run`` of commit 8f4937e from a fresh clone with an empty HOME, against
  the 20 aimed at.
* Release 1.0's other weaknesses stand: the clock transition at the root
  buffer input, the estimates that rest on the SRAM model, and netlist runs
  without delays.


Release 2.0
===========

Release 2.0 is a respin from RTL on layout release_eco2 (Symi-TSS
specification, RTL freeze, and Floorplan, Spare cells). The RTL freeze is
lifted once, for release 1.1's two changes.

Changes
-------

* Release 1.1's two RTL changes are in the RTL (host addresses past 2^40
  refused in intake, ``ce_in`` held at 0 in ``sram_256x128`` while
  ``scan_en`` is high), with its four bench steps, the SRAM model's access
  counter and the reference model change. Three more bench steps
  (``credit_slots``, ``ar_turns``, ``walker_pause``) catch control mutants.
* 97 spare clusters (1,358 cells: per cluster 2 ``SDFHx1``, 2 ``NAND2``, 2
  ``NOR2``, 2 ``INV``, ``AOI22``, ``OAI22``, ``XOR2``, ``BUFx4``, ``TIEHI`` and
  ``TIELO``, LVT) are placed after the scan stitch, so that a later fix can
  be made in metal alone. Every standard cell is within 23.9 um of a spare of
  each type. The own spare check reports them.
* The early and late timing models are characterized over 1 to 20 fF and
  ``BUFx2`` to ``BUFx8`` drivers, and ``make handoff`` fails on a functional
  port more than 2 ps optimistic anywhere in that range. Clock pins carry
  their capacitance and the input transition at which the block is signed off
  (Symi-TSS integration, Timing models).
* CI places in a variant of its own, through global placement.
* The back end splits RC-bound clock-tree nets after the tree and again on
  the routed database, gives the scan inputs a 25 ps hold margin of their
  own, and runs a second ECO round on the first round's routed result.

Build and sign-off
------------------

Release 2.0's layout release_eco2 was built by release20 run 2
(``runs/release20.rst``): ``make signoff THREADS=12 BACKEND_THREADS=12
SIGNOFF_ARGS=--record`` from a fresh clone of 34f7857 with an empty build
folder, brought to 56fd200 when its first ECO round stopped on a name clash
(the stages before the ECO are the same at both commits). The layout was
complete 4 h 20 min after the start. ``signoff run signoff/tss.toml
--record`` on it, at commit 87c8042 with an empty ``signoff/pending``, ended in
SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable), and every own check passed. ``make handoff`` passed: the stand-alone SDCs within 0.04 ps of the
sign-off's slacks, and the early and late models with no functional port
more than 2 ps optimistic anywhere in the stated range. ``signoff run
signoff/tss.toml --release`` on the same layout at 87c8042 ended in SIGNOFF
PASS with 29 checks passed, the lock and the comparison of 18 figures with
``runs/signoff.csv`` among them (``runs/release20/signoff_release.txt``).
``signoff/pending`` was empty.

At commit 56fd200 and later, ``make signoff`` builds this layout: placement,
the tree with its split of RC-bound nets, routing, two ECO rounds on the
routed database, the views, then the sign-off, the own checks and ``make
handoff``.

Known misses and weaknesses
---------------------------

* The release run was not one uninterrupted ``make signoff``. Its first ECO
  round stopped on a name clash of the clock-net split and ran again at a
  later commit, and its sign-off, own checks and ``make handoff`` ran by
  hand, as ``make signoff`` calls them, after two stale pending rows were
  taken out (runs/release20.rst, run 2). Release 2.1's release run rebuilt
  this layout with ``make signoff`` at 1e78764, each database byte-identical
  to run 2's and the layout digest equal to the recorded one
  (``runs/release21.rst``, run 2).
* ``make eco`` always starts again from its source database, so a stopped
  ``make signoff`` at 87c8042 cannot go on past the ECO without redoing both
  rounds. From 1e78764 on, ``make signoff`` skips each stage whose inputs'
  content is unchanged, the ECO rounds included.
* The tree stage's split parts a net's loads in two by place, and on
  ``delaynet_11_core_clk`` it left six far loads on the driver, so the routed
  ECO had to split the net again, after its own timing repair. A split
  repeated until every part meets the target would leave that to the tree
  stage.
* The scan inputs' input delay counts from the register whose clock arrival
  is nearest the mean over the corners loaded in a session, so each timing
  session reads their hold against a different register. Their 25 ps margin
  covers the spread seen (up to about 19 ps).
* ``core_clk`` skew at SS is 62 ps (limit 80 ps), up from 45 ps in release
  1.1, since the split nets' far loads take their clock earlier.
* ``mac_clk`` and ``ring_clk`` have their ungated leaf nets at one edge, so the
  farthest spare cluster is about 270 um from one; a spare flip-flop taken into
  use in those domains needs a long clock wire.
* Mutants 3, 18 and 27 survive, as in release 1.0, and control mutant 106
  (runs/mutants_r20.rst); none is proved equivalent.
* CI takes about 23 minutes against the 20 aimed at, most of it the full
  synthesis that its placed-design checks judge.
* The SRAM timing and power views are typical only, so paths through the
  SRAMs, power and IR drop are estimates.


Release 2.1
===========

Release 2.1 is a metal-only ECO on release 2.0's layout (Symi-TSS
specification, Release 2.1 metal-only ECO), signed off on layout release21
at commit 1e78764 (``runs/release21.rst``).

Changes
-------

* ``status`` bit 3 ``host_error``, read-only, set by a completion with status
  3 taken at the completion port and cleared only by the core reset (Symi-TSS
  interface, Register map and Resets at the ports).
* The RTL, bench and reference model change is a set of patches in ``eco/``
  that make applies to a copy, so that release 2.0's sources stay as they are
  and make rebuilds release 2.0's layout. The bench step ``host_error`` runs
  at the end of ``reset_each`` and fails on the 2.0 RTL.
* The ECO maps a 15-cell gate-level patch of spare types onto free spares and
  changes only wires and vias. The flag's flip-flop takes its clock from the
  nearest ungated ``core_clk`` leaf net and joins chain 4, which becomes 704
  flip-flops long and no longer inverts (Symi-TSS integration, Scan).
* ``make signoff`` runs in stages keyed by their inputs' content, and checks
  the rebuilt release 2.0 layout against the digest of release20 run 2's
  database before the ECO.
* CI runs its function checks on the patched copy.

Build and sign-off
------------------

``make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` at
1e78764 rebuilds release 2.0's layout, runs ``make base-identity``, the
patched copy's synthesis, ``make metal-eco`` and the views of ``release21``,
then ``signoff run signoff/tss21.toml``, the own checks and ``make handoff``.
The release run started from a fresh clone with an empty build folder at
11:04 UTC on 27 December, stopped with its session in ECO round 2, and went
on at 14:30 in the same clone and build folder, where the seven finished
stages were skipped; it ended at 16:17 with exit 0 (``runs/release21.rst``,
runs 1 and 2; 4 h 53 min of stages). Every database of release 2.0 that it
rebuilt is byte-identical to release20 run 2's, and ``make base-identity``
found the recorded layout digest. The ECO's final database is
byte-identical to development run dev21's.

``signoff run signoff/tss21.toml --record`` on it ended in SIGNOFF PASS
with 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable): ``frozen`` read no change in the base layers, pins, pin order,
outline and clock tree but the flag's flip-flop, and the goals 0 cells
added, removed, resized or moved. Every own check and ``make handoff``
passed. ``signoff run signoff/tss21.toml --release`` on the same layout in
the same clone ended in SIGNOFF PASS with 30 checks passed, the lock and
the comparison of 16 figures with ``runs/signoff.csv`` (18 items) among them
(``runs/release21/signoff_release.txt``). ``signoff/pending`` was empty.

Known misses and weaknesses
---------------------------

* The address decode sits in two clusters 28 um apart and took 107 ps of the
  ring read path's shift margin at SS, which is now +64.8 ps.
* After the ECO a cell can be 33.4 um from the nearest free spare of a type
  (``NAND2``, ``NOR2``, ``AOI22``), against the 25 um of the grid as placed.
  The next metal-only ECO near ``u_registers`` has fewer spares at hand.
* The ECO logs which spare takes which patch cell, but not its own
  ``dont_touch`` release and protection; the spare check on the final
  database shows every spare gate protected.
* ``mk/metal.mk`` and ``mk/backend.mk`` each hold the loop that reruns a
  detailed route after DRT-1231. Sharing it would change release 2.0's
  stage inputs, so it stays twice.
* Mutants 3, 18 and 27 and control mutant 106 survive on the patched copy,
  as on release 2.0; the ``host_error`` step added no survivor.
* The release run spans two sessions, since its stages take 4 h 53 min at 12
  threads on this machine; ``runs/release21/stages.txt`` gives each stage's
  time and where run 1 stopped.

Release 3.0
===========

Release 3.0 is a respin from RTL on layout release30 that folds release
2.1's host error flag into the RTL and recovers power and area (Symi-TSS
specification, Release 3.0 power and area recovery), with the mends of five
faults seen at the ports.

Changes
-------

* The flag, its reference model change and its bench step are in the RTL,
  the model and the testbench, and the patch copy of 2.1 has left main.
  Release 2.1's ECO files stay in ``eco/release21``, outside the build and
  CI; they run at commit 1e78764.
* Every SRAM is clocked through its own clock gate, with an enable that
  covers every access (asserted in the wrapper, proved by ``make formal``).
* 82 clock gates on flip-flop groups that hold most cycles.
* After the tree, scan links are re-ordered by leaf and arrival, hold is
  repaired by class (scan links at a 10 ps margin after a slower Vt on the
  launch flip-flop), and power is recovered by a slower Vt on paths with
  setup room.
* ``make signoff`` builds the block from its RTL (layout ``release30``), with
  the release's goals in ``signoff/tss.toml`` and its bars in the own checks.
* Five faults seen at the ports of the earlier 3.0 RTL are mended, and the
  locked testbench has a regress step for each, run first in the ``chunks``
  run and alone by ``+test=regress`` (``runs/port_faults.rst``). A
  completion waits until frame issue has read or dropped its exchange's
  payload, so a reused OX_ID never meets the old exchange's chunks. The
  error release starts at the register's RO. The walker stages at least one
  frame, and every accepted write of ``max_frame``, ``quantum_unit`` or
  ``seq_frame_limit`` restarts the port's staging. The AXI read turn passes
  to the other port after every read, and the ring node answers a packet
  that cut another at word 3.

Results
-------

Release 3.0's layout release30 was built by one ``make signoff THREADS=12
BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` in a fresh clone, whose sign-off
ran again at commit 5cb9f87 on the same layout (``runs/release30.rst``).
``signoff run signoff/tss.toml --record`` ended in SIGNOFF PASS with 28
checks passed, every own check passed and ``make handoff`` passed.
``signoff run signoff/tss.toml --release`` on the same layout ended in
SIGNOFF PASS with 29 checks passed (``runs/release30/signoff_release.txt``).
Setup at SS +17.9 ps in ``func`` and +197.9 ps in ``shift``,
hold at FF +8.1 ps; the workload draws 87.53 mW at TT (goal 101.9), of which
the standard cells 18.92 mW (bar 22.2, release 2.1 24.74); the standard
cells take 15,793 um2 (goal 16,140, release 2.1 16,988) and the hold buffers
75.6 um2 (bar 615, release 2.1 1,229.9). ``signoff/pending`` is empty.

Known misses and weaknesses
---------------------------

* Mutant survivors 4, 18 and 28, and control survivor 106 (release 2.1's
  control survivor, which only an RTL assertion sees).
* Limit writes that follow each other faster than a staging restart hold the
  port's decisions (Symi-TSS design review, F1).
* The SRAM part of the power goal rests on the model's clock energy, which
  the in-block clock gates remove in idle cycles; a real macro that gates
  its own clock on ``ce`` would not show that saving.
* The ``ring_clk`` tree's insertion and the shift power were not measured
  again on release30.

Results of releases 1.0 and 1.1
===============================

Each column is from the run that it names: release_r10 from ``make signoff``
of dc44f92 (``runs/release_r10.rst``), release11 from runs 7 and 8
(``runs/release11.rst``). The targets are those of Symi-TSS requirements,
Targets.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Target
     - Limit
     - release_r10 (1.0)
     - release11 (1.1)
   * - setup at SS with 5% OCV, func and shift
     - 0 ps
     - +24.6 ps func, +268.7 ps shift
     - +21.1 ps func (the context SRAM ``ce_in`` path), +268.7 ps shift
   * - hold at SS, TT and FF, func and shift
     - 0 ps
     - +33.8 ps SS, +18.4 ps TT, +7.63 ps FF (an SRAM write-data pin, an
       estimate because the SRAM has a typical view only)
     - +33.8 ps SS, +18.5 ps TT, +7.62 ps FF (the same pin)
   * - core_clk insertion delay, every sink, extracted (own check)
     - 350 ps
     - 321 ps at SS, 204 ps at FF, mac_clk 119 ps at SS
     - the same
   * - skew among unscheduled sinks, extracted (own check)
     - 80 ps
     - 45 ps at SS and 33 ps at FF (core_clk), mac_clk 15 ps at SS
     - the same
   * - scheduled offsets within 15 ps of target
     - 15 ps
     - none scheduled (see Skew schedule)
     - none scheduled
   * - clock transition at every tree pin, both modes, SS and FF (own check
       and sign-off)
     - 125 ps
     - 121.6 ps at SS, 83.9 ps at FF (core_clk root buffer input)
     - the same
   * - hold-buffer area at FF (own check)
     - 10% of cell area
     - 7.24% (11,890 buffers)
     - 7.24% (no buffer added)
   * - SLVT share of cells (own check)
     - 35%
     - 10.1%
     - 10.2%
   * - outline and starting utilization (own check, sign-off goal)
     - 1.5:1, 54%, 59,890 um2
     - 200.178 x 299.16 um die (59,885 um2), 54.04% at the floorplan
     - the same outline and floorplan
   * - static IR drop per rail (an estimate, 5 mW per SRAM added to its
       model's own power)
     - 3%
     - 1.66% worst rail (11.6 mV, VSS)
     - 1.66% (11.6 mV, VSS)
   * - slew at SS (sign-off electrical)
     - 0.32 ns
     - 0 pins over, worst 0.2993 ns
     - 0 pins over, worst 0.2993 ns
   * - DRC and routing
     - clean
     - 0 markers in the judged rules on the 126 of 630 windows that sign-off
       samples (52,179 more in 15 rules that stock blocks break too, not
       judged), router 0 markers
     - 0 judged markers on 126 windows (52,219 not judged), router 0 markers
   * - line and branch coverage
     - 90%
     - 99.0% lines, 98.5% branches
     - 99.26% lines, 98.81% branches (patched bench)
   * - mutants caught
     - 85%
     - 86.7% (26 of 30), control 75% (15 of 20)
     - 90.0% (27 of 30), control 75% (15 of 20)
   * - decisions per core cycle, payload bytes per mac cycle (bench)
     - 1, 16
     - 1.000, 16.000
     - 1.000, 16.000
   * - power, workload at TT (an estimate, as above)
     -
     - 113.2 mW (88.5 mW in the SRAMs, 24.8 mW in the cells, 1.86 mW
       leakage)
     - the same
   * - SRAM accesses while ``scan_en`` is high (own scan shift check, from
       release 1.1)
     - 0
     - 7,669 (fails)
     - 0


RTL freeze and size
===================

Releases 1.0 and 1.1 are built from the RTL frozen at commit dc44f92, which
fixed the two reset misses that the new reset steps found in the RTL of
7f8c81f (``runs/reset_tests.rst``). Release 1.1 changes that RTL only by its
patches. Release 2.0 lifts the freeze once, for release 1.1's two changes
(commit a8cc88e).

The die is 200.178 x 299.16 um (59,885 um2), the rectangle in which cells and
SRAMs take 54% of the core at the floorplan. The outline is a goal of the
sign-off limits (die area at most 59,890 um2).

The frozen RTL synthesizes to 107,149 cells with 15,670 flip-flops, and
release_r10 holds 120,059 standard cells (release11 120,165). The requirements
estimated about 50,000 placed cells, leaving out the state that the units keep
in flip-flops. Symi-TSS specification, Block size, has the table of flip-flops
and cells by unit (``make size``), with the storage that each unit's function
needs, 15,103 bits or 96% of the flip-flops. The block is built at that size,
with ``FIFO_DEPTH`` at 6, the smallest accepted.
