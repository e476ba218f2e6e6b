# Symi-TSS

Symi-TSS is the FCP read-data transmit sequence scheduler for two 64GFC target
ports, built as one hard block (`tss`) in ASAP7 for 800 MHz. It takes read
commands from the front-end processor, keeps 2,048 exchange contexts in eight
256x128 SRAMs, fetches payload over a 256-bit AXI4 read master into a 16 KB
payload buffer (four more SRAMs), and decides in every core cycle which
exchange sends the next frame on which port, by deficit round-robin under
BB_Credit and a per-exchange limit on open sequences. Frame descriptors and
payload leave through dual-clock FIFOs to the two MACs; R_RDY returns close
sequences and give back credit. A register ring node carries the control
registers. Clocks: `core_clk` 800 MHz, `mac_clk` 450 MHz, `ring_clk` 100 MHz;
modes `func` and `shift`.

![Routed layout of run release_r10: six SRAMs side by side along the north edge and six along the south edge, logic in the band between, signal wires on M2 to M7](runs/tss_final_r10.png)

*Run release_r10, final database of the ECO stage, routing view of the flow's
final report (`final_routing.webp.png`, halved with ImageMagick `convert
-resize 50% -colors 32`).*

The specification is in doc/ (start at doc/index.rst), the run records in
runs/ (runs/flow_runs.csv is the table), the sign-off configuration in signoff/.

## Targets and results

Two layouts are signed off. release_r10 is release 1.0: one `make signoff
THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` from a fresh clone of
commit dc44f92 with an empty build folder, 2 h 21 min to the end of its own
checks (runs/release_r10.rst). release11 is release 1.1, the functional ECO on
release_r10's database: `make release-1.1` from a fresh clone of f102e8b with
an empty build folder (run 7, stopped at its sign-off) and its sign-off, own
checks and hand-off in the same clone and build folder at bd31a98 (run 8;
runs/release11.rst). Each column below is from the run it names.

| target (Symi-TSS requirements, Targets) | limit | release_r10 (1.0) | release11 (1.1) |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | 0 ps | +24.6 ps func, +268.7 ps shift | +21.1 ps func (the context SRAM `ce_in` path), +268.7 ps shift |
| hold at SS, TT and FF, func and shift | 0 ps | +33.8 ps SS, +18.4 ps TT, +7.63 ps FF (an SRAM write-data pin, an estimate: the SRAM has a typical view only) | +33.8 ps SS, +18.5 ps TT, +7.62 ps FF (the same pin) |
| core_clk insertion delay, every sink, extracted (own check) | 350 ps | 321 ps at SS, 204 ps at FF; mac_clk 119 ps at SS | the same |
| skew among unscheduled sinks, extracted (own check) | 80 ps | 45 ps at SS, 33 ps at FF (core_clk); mac_clk 15 ps at SS | the same |
| scheduled offsets within 15 ps of target | 15 ps | none scheduled (doc/skew_schedule.rst) | none scheduled |
| clock transition at every tree pin, both modes, SS and FF (own check and sign-off) | 125 ps | 121.6 ps at SS, 83.9 ps at FF (core_clk root buffer input) | the same |
| hold-buffer area at FF (own check) | 10% of cell area | 7.24% (11,890 buffers) | 7.24% (no buffer added) |
| SLVT share of cells (own check) | 35% | 10.1% | 10.2% |
| outline and starting utilization (own check, sign-off goal) | 1.5:1, 54%, 59,890 um2 | 200.178 x 299.16 um die (59,885 um2), 54.04% at the floorplan | the same outline and floorplan |
| static IR drop per rail (an estimate: 5 mW per SRAM added to its model's own power) | 3% | 1.66% worst rail (11.6 mV, VSS) | 1.66% (11.6 mV, VSS) |
| slew at SS (sign-off electrical) | 0.32 ns | 0 pins over, worst 0.2993 ns | 0 pins over, worst 0.2993 ns |
| DRC and routing | clean | 0 markers in the judged rules on the 126 of 630 windows that sign-off samples (52,179 more in 15 rules that stock blocks break too, not judged); router 0 markers | 0 judged markers on 126 windows (52,219 not judged); router 0 markers |
| line and branch coverage | 90% | 99.0% lines, 98.5% branches | 99.26% lines, 98.81% branches (patched bench) |
| mutants caught | 85% | 86.7% (26 of 30); control 75% (15 of 20) | 90.0% (27 of 30); control 75% (15 of 20) |
| decisions per core cycle, payload bytes per mac cycle (bench) | 1, 16 | 1.000, 16.000 | 1.000, 16.000 |
| power, workload at TT (an estimate, as above) | | 113.2 mW: 88.5 mW in the SRAMs, 24.8 mW in the cells, 1.86 mW leakage | 113.2 mW: 88.5, 24.8 and 1.86 mW |
| SRAM accesses while `scan_en` is high (own scan shift check, since 1.1) | 0 | 7,669 (fails) | 0 |

## Releases

| release | commit | layout run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 8f4af93 | release_r10 (`make signoff` of dc44f92 from a fresh clone) | SIGNOFF PASS, 29 checks, with `--release` | first release |
| 1.1 | a00742b | release11 (runs 7 and 8: `make release-1.1` of f102e8b from a fresh clone, stopped at its sign-off, then `make release-1.1-signoff` at bd31a98 on the same build folder; runs/release11.rst) | SIGNOFF PASS, 29 checks, with `--record` and with `--release`; every own check and `make handoff` pass | host address range checked, SRAMs held in shift, early and late timing models, SRAM accesses counted by the scan shift check |

Releases are named by commit; the repository carries no tags.

- Release 1.0: `git checkout 8f4af93` and `make signoff THREADS=12
  BACKEND_THREADS=12` builds release_r10 and runs `signoff run
  signoff/tss.toml` and the own checks. Later commits build the same layout
  with the same command, since the 1.0 RTL, bench and flow scripts are
  unchanged, but their own scan shift check now counts SRAM accesses in shift
  and fails on it (7,669 accesses), which is what release 1.1 fixes.
- Release 1.1: `make release-1.1 THREADS=12 BACKEND_THREADS=12
  SIGNOFF_ARGS=--record` from a fresh clone rebuilds release 1.0's final
  database from the unchanged 1.0 sources, applies the patches in eco/ to a
  copy of the RTL, bench and model, synthesizes that copy, runs the ECO on the
  1.0 database (`make patch-layout`), then runs `signoff run
  signoff/tss_eco.toml` with the views and the own checks beside it, and
  `make handoff` on the views and the sign-off's figures (`make
  release-1.1-signoff`, the target's last step, which builds no layout).
  Each part runs and any failure fails the target. `signoff run
  signoff/tss_eco.toml -D layout=release11 -D start=release_eco --release`
  then judges the release bars on the built layout.

## Closed and open

Release 1.0 is **signed off**: `signoff run signoff/tss.toml` on release_r10
ends in SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable), and the own checks all pass
(runs/release_r10/). `signoff run signoff/tss.toml --release` on the same
layout at commit 8f4af93 also ends in SIGNOFF PASS (29 checks passed, the
lock and the comparison with runs/signoff.csv among them;
runs/release_r10/signoff_release.txt). Release 1.1 is **signed off**:
`signoff run signoff/tss_eco.toml` on release11 ends in SIGNOFF PASS with
`--record` (29 checks passed; antenna, rebuilt, levels, faults and record not
applicable) and with `--release` at commit a00742b (30 passed, the lock and
the comparison with runs/signoff.csv among them), every own check passes and
`make handoff` passes (runs/release11/). Its release run is two runs in one
clone and one build folder that started empty, not one uninterrupted `make
release-1.1`: on this machine the target takes about 6 h 50 min, and run 7
was stopped at the start of its sign-off; run 8 ran the sign-off on run 7's
layout in the next session (runs/release11.rst). signoff/pending is empty.

Closed:
- Specification, interface, integration notes, design review (R1 to R13, S1 to
  S6), Murphi models and the Python reference model with its tests.
- Full-size RTL of every unit with 24 scan chains, frozen at dc44f92. The
  bench passes all twelve runs on the RTL and on the final netlist (gate-level
  simulation), both figures at their goals, and covers 99.0% of lines and 98.5% of branches. The reset runs
  follow the table in Symi-TSS specification, Reset tests: each reset alone in
  mid-traffic, an access at the first edge after each reset on every port it
  concerns, the 15 combinations at minimum length, and resets in each cycle of
  the ring handshake, the FIFO transfer and the R_RDY crossing
  (runs/reset_tests.rst).
- Floorplan at 54%, scan chains stitched by location in each domain (21
  core_clk chains of 702 or 703 flops, 2 mac_clk of 402, 1 ring_clk of 106)
  with a buffer at every scan port, clock trees with the builder's surplus
  delay buffers taken out, a skew trim and SRAM clock branches with a repeater
  where they are long, routing on M2 to M7 with the grid on M8 and M9, the
  routed-database ECO over the kept wires (`make eco`), GDS, and the hand-off
  views (`make views`: GDS, LEF, Liberty and SPEF per corner, each corner in a
  session of its own from an SDC without set_driving_cell, netlist, SDC per
  mode), with stand-alone SDCs checked in a bare OpenSTA (`make handoff`).
- Setup and hold in both modes at SS, TT and FF on extracted parasitics, slew,
  capacitance, clock transition, port skew, clock checks, crossings,
  equivalence of the final netlist with the RTL, DRC, LVS, IR drop and power,
  all passed by `signoff`.
- The project's own checks (scan shift through every chain, four-state reset,
  insertion delay and skew, scheduled offsets, hold-buffer area, Vt mix,
  utilization, clock transition), each seen to fail once on a bad input.
- Release 1.1: the two changes in the specification and interface; the
  patched copy of RTL, bench and model (eco/, four bench steps, two of them
  failing on the 1.0 RTL); the scan shift check's SRAM access count (fails on
  release_r10, passes on release11); the early and late Liberty models and
  their check in `make handoff` (fails on the 1.0 models); the ECO stage and
  its sign-off configuration; the release table; the sign-off of release11
  with `--record` and `--release`.

Open and known weaknesses are listed with the release notes below.

## Release 1.0

Release 1.0 is commit 8f4af93. `signoff run signoff/tss.toml --release` on
release_r10 at that commit ends in SIGNOFF PASS with 29 checks passed. Commits
up to 20457c6 change only this README and the run records; later ones add
release 1.1 beside it and leave the 1.0 RTL, bench, model and flow scripts as
they are.

What it contains:
- the RTL frozen at dc44f92, with the SRAM and clock-gate models it simulates
  with;
- the testbench and its twelve runs, the Murphi models and the Python
  reference model with its tests;
- the flow scripts, constraints and sign-off configuration, from which `make
  signoff` builds and judges release_r10 (GDS, netlist, LEF, Liberty and SPEF
  at SS and FF, and the SDC of each mode) and `make handoff` writes the
  stand-alone SDCs;
- the specification, interface, integration notes, skew schedule, models
  and design review in doc/, and the run records and layout picture in runs/.

The views are build results, not committed files. Every figure of the
integration notes is from release_r10.

Known misses and weaknesses:
- Four mutants survive (3, 18, 21, 27), each after three attempts
  (runs/mutants_r9.rst); release_r10 has the same survivors.
- The Liberty models are optimistic against the flat block: output hold by up
  to 71 ps at SS, input setup by up to 49 ps (runs/handoff_models.rst). Release
  1.1's early and late models replace them.
- Hold at FF is +7.63 ps, on an SRAM write-data pin whose timing rests on the
  typical-only SRAM model. SRAM path timing, IR drop and power are estimates
  for the same reason and because sign-off adds 5 mW per SRAM; shift power
  (about 31 mW) is an estimate scaled from the workload.
- The worst clock transition is 121.6 ps at SS against 125 ps, at the root
  buffer's input behind the driver that the SDC assumes on `core_clk`.
- The testbench's netlist runs have no cell delays, so a synchronizer that
  resolves one edge late is not simulated. Two faults in the reset logic are
  not caught by the reset steps (runs/reset_tests.rst).
- CI took 38 minutes at d726ea7, and 80 to 87 minutes since the checks of
  the patched copy came (mostly the flow on slower machines), against the 20
  aimed at. Global placement takes
  about 20 minutes, most of it in the first timing-driven repair, which
  rebuilds the buffer trees that the stage removes. Five variants were tried
  and none adopted (runs/place_time.rst).
- The ECO over the kept wires can stop on a pin without access point
  (DRT-1231) on a net it did not touch. The stage then removes that net's wire
  and routes again, which cost 7 minutes in release_r10.
- DRC is judged on the 126 of 630 windows that sign-off samples.
- The scan shift check passed on release_r10 while its simulation log held
  214 messages of the SRAM model about unknown write enable or address with
  chip enable high from the start of shift; the chains compare clean.

Noticed and left alone:
- The frame counter of each port is read as two 16-bit registers, so a read
  during traffic can pair halves of two counts. The interface gives the read
  sequence (high, low, high again).
- A descriptor whose host address plus length passes 2^40 is taken, and its
  reads wrap to address 0. Release 1.1 refuses it.
- The SRAMs read and write in shift, so they lose their contents and toggle at
  100 MHz (Symi-TSS integration, Scan), and the scan shift check, which counts
  SRAM accesses since release 1.1, fails on release_r10 (7,669 accesses).
  Release 1.1 holds them.

## Release 1.1

Release 1.1 is commit a00742b, the block's first change after hand-off, made
as a functional ECO on release 1.0's routed database (Symi-TSS specification,
AXI reads and Scan; Symi-TSS interface, Read-command descriptor). It is
**signed off** on layout release11:

- `make release-1.1 THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` ran
  from a fresh clone of f102e8b with an empty build folder (run 7). It
  rebuilt release 1.0's final database with release_r10's figures and made
  the ECO, and was stopped at the start of its sign-off, 5 h 52 min in, since
  this machine runs each stage 1.8 to 2.7 times slower than the one that
  built release_r10.
- In the next session, in the same clone and build folder at bd31a98 (which
  adds the bench step `desc_fill` and the target `release-1.1-signoff`, and
  changes no RTL, flow or ECO file), `make eco-design`, `make patch-synth`
  (its netlist byte for byte run 7's) and `make release-1.1-signoff
  THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` ran in 1 h 0 min
  (run 8). `signoff run signoff/tss_eco.toml` ended in SIGNOFF PASS with 29
  checks passed, every own check passed, and `make handoff` passed.
- `signoff run signoff/tss_eco.toml -D layout=release11 -D
  start=release_eco --release` at a00742b ended in SIGNOFF PASS with 30
  checks passed, the lock and the comparison of 18 figures with
  runs/signoff.csv among them (runs/release11/signoff_release.txt).

The frozen check's figures: 106 cells added, 0 removed, 11 resized (Vt swaps
in place), 0 moved, 235 nets rerouted; ports, placement, pins, pin order,
outline and clock tree unchanged. Setup is +21.1 ps at SS (release_r10
+24.6), on the context SRAM enable path (+42.8 ps before the enable gate),
and hold +7.62 ps at FF (+7.63). The Targets table above gives every figure
of both releases, and runs/release11.rst the same table in full.

![Routed layout of release 1.1's run 7 (release11): the release_r10 layout with the 106 patch cells and their wires](runs/tss_final_r11.png)

*Run 7 (release11), final database of the ECO, the layout that run 8 signed
off; routing view of the flow's final report (`final_routing.webp.png`,
halved with ImageMagick `convert -resize 50% -colors 32`).*

Release notes of 1.1. Changes:
- A descriptor whose host address plus length passes 2^40 is refused with
  status 2; one that ends exactly at 2^40 is taken. The check reads the
  registered descriptor and ranks with the other field checks, so status 2
  still wins over status 1.
- `sram_256x128` holds the macro's `ce_in` at 0 while `scan_en` is high, so
  the twelve SRAMs neither read nor write in shift (about 7.5 mW of the
  estimated 31 mW of shift power). Capture cycles still enable them.
- The hand-off views carry an early and a late Liberty model for each corner,
  characterized from flat timing; `make handoff` fails on a functional port
  more than 2 ps optimistic in `func` (Symi-TSS integration, Timing models).
- The scan shift check counts SRAM accesses while `scan_en` is high and fails
  on any.
- The bench gains four steps: `address_range` (end of run `addresses`),
  `scan_hold` (end of `reset_min`), `flush_stall` (end of `cut_frames`),
  which reaches the two flush branches of `frame_issue` that the 1.0 bench
  missed, and `desc_fill` (end of `credit_latency`), which fills each port's
  descriptor FIFO and catches mutant 32 (runs/eco_bench.rst). The first two
  fail on the 1.0 RTL.

How it is built:
- The 1.0 RTL, bench, model and flow scripts are unchanged, so `make signoff`
  still builds release 1.0. The RTL, bench and model changes are patches in
  eco/ that `make eco-src` applies to a copy (build/eco/src), and `make
  eco-design` writes that copy's design file, which signoff/tss_eco.toml
  names.
- The patch is defined by its boundaries. The range check
  (eco/layout/range_check.sv, 82 cells in SLVT with a Han-Carlson carry tree) reads intake's command register and
  takes over the loads of the one gate that says the weight field is 0, so a
  descriptor past 2^40 is refused like any other bad field. An `AND2x2` and an
  `INVx1` in SLVT sit at each SRAM's `ce_in`. Every new cell and net is named
  `eco11_*`. `equiv` compares the result with the synthesis of the patched
  RTL.
- `flow/scripts/patch_add.tcl` places the new cells in free sites next to
  their pins and legalizes them with every 1.0 cell locked; global and
  detailed routing route the changed nets over the kept wires;
  `patch_repair.tcl` repairs on the extracted parasitics by Vt swaps in place
  and hold buffers only. Fill, the final report, the slew Vt swap, GDS and
  views follow.
- signoff/tss_eco.toml includes the same locked limits, with a `[frozen]`
  table (start at release 1.0's final database; ports, placement, pins, pin
  order, outline and clock tree kept) and goals on the patch size (cells
  added, nets rerouted) and on setup and hold against release_r10 within the
  plan's 40 ps for the enable gate.

What was kept from release 1.0: every 1.0 cell in its place and orientation
(11 of them swapped to another Vt in place),
the ports and their pins, the outline, the floorplan and power grid, the
clock trees (insertion, skew and clock transition figures unchanged), every
wire that the patch did not touch but for 49 nets beside its own that detailed
routing moved, the hold buffers (no new one), the scan chains and their order,
the functional and shift SDCs, and the 1.0 RTL, bench, model and flow scripts,
from which `make signoff` still builds release_r10.

Known misses and weaknesses:
- The release run is runs 7 and 8 in one clone and one build folder, not one
  uninterrupted `make release-1.1`: on this machine the target takes about
  6 h 50 min (5 h 48 min to the ECO's views, 1 h 0 min for its sign-off part),
  which with `signoff run --release` after it does not fit the time in which
  a session's work has to land. Between the two runs only the bench step
  `desc_fill`, the target `release-1.1-signoff` and documents changed, and
  the patched synthesis came out byte for byte the same.
- In run 8, `make handoff` first reused the stand-alone SDCs and models that
  the session before had written on the same layout. Run again with them
  removed, it passed with byte-identical models. Since commit 3269efc it
  keeps a hash of its inputs and makes every step again when they change.
- Three mutants survive on the patched copy (3, 18 and 27, as in release
  1.0), and 10, 20 and 21 are set aside by the tool's rule; 27 of 30 are
  caught. Mutant 32 (a read-pointer Gray decode bit of the descriptor FIFO)
  survived the copy's first mutants run and is caught by `desc_fill`. Five
  control mutants survive (93, 95, 96, 106, 109).
- The bench's 12 runs took 25.7 s of the 40 s that sign-off allows in run 8
  (33.7 s on a loaded machine before).
- `scan_hold` shows the enable gate at the context SRAMs only: without
  traffic the payload SRAMs are idle in RTL simulation. The scan shift check
  covers all twelve on the netlist.
- The early and late models match flat timing at the SDC's loads and drivers
  only. At 20 fF and BUFx2 drivers they were up to 23 ps optimistic
  (runs/handoff_models.rst).
- The context SRAM enable path is now the block's worst setup path.
- Release 1.0's other weaknesses stand: the clock transition at the root
  buffer input, SRAM-based estimates, netlist runs without delays, CI time.

## RTL freeze and size

The RTL is frozen at commit dc44f92, which fixed the two reset misses that the
new reset steps found in the RTL of 7f8c81f (runs/reset_tests.rst). The die is
200.178 x 299.16 um (59,885 um2), the rectangle in which cells and SRAMs take
54% of the core at the floorplan. The outline is a goal of the sign-off limits
(die area at most 59,890 um2).

The frozen RTL synthesizes to 107,149 cells with 15,670 flip-flops, and the
signed-off layout holds 120,059 standard cells. The requirements estimated
about 50,000 placed cells. The estimate left out the state that the units keep
in flip-flops. Symi-TSS specification, Block size, has the table of flip-flops
and cells by unit (`make size`), with the storage that each unit's function
needs: 15,103 bits, 96% of the flip-flops. The block is built at that size, with
`FIFO_DEPTH` at 6, the smallest accepted.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
`signoff run signoff/tss.toml`), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD/OpenSTA, KLayout, Python 3.11, and rumur for the Murphi models
(`make model`, outside CI).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (lock, design, bench, coverage and mutants through `signoff`, the reference model's tests, synthesis to placement with the floorplan, scan and constraint checks, and `signoff run --early` on the placed database) |
| `make sim` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models (installs nothing; needs rumur) |
| `make model-test` | the Python reference model's tests |
| `make synth`, `make place`, `make flow-check` | the flow through placement |
| `make cts`, `make route`, `make final`, `make eco`, `make views` | clock tree, routing, GDS, the ECO on the routed database and the hand-off views |
| `make own-checks` | the project's own checks (scan shift, four-state reset, clock tree figures, hold buffers, Vt mix, utilization, clock transition) |
| `make size` | flip-flops and cells by unit from the flat and the unit-kept synthesis |
| `make handoff` | stand-alone SDCs checked in a bare OpenSTA against the sign-off run, early and late Liberty models per corner checked against the flat block (fails on a functional port more than 2 ps optimistic), the measured skew table |
| `make signoff` | release 1.0: every result from a clean checkout to GDS, the ECO and the views, then `signoff run` and the own checks; fails if either fails |
| `make eco-src`, `make eco-design`, `make eco-sim`, `make eco-model-test` | release 1.1's patched copy of the RTL, bench and model (eco/*.patch applied to build/eco/src), its design file, its twelve bench runs (`ECO_SIM_RTL=rtl` runs the patched bench on the 1.0 RTL), its model tests |
| `make patch-synth`, `make patch-layout` | synthesis of the patched RTL; the ECO on release 1.0's final database (patch, incremental route, repair on the extracted parasitics, fill, GDS) |
| `make release-1.1` | release 1.1 from a clean checkout: release 1.0's database, the patched copy, the ECO, the views, `signoff run signoff/tss_eco.toml`, the own checks and `make handoff`; fails if any fails |
| `make release-1.1-signoff` | the last step of `make release-1.1` on a built ECO layout: `signoff run signoff/tss_eco.toml` with the views and the own checks beside it, then `make handoff`; builds no layout |

`build/` holds every result; it is rebuilt from committed files. `make signoff`
passes `THREADS` to placement and the sign-off run, and `BACKEND_THREADS`
(default 8) to the clock tree, routing and ECO stages.

## CI

`make ci` runs the function checks (lock, design, bench, coverage and mutants,
six threads, then design, bench and mutants of release 1.1's patched copy with
`signoff/tss_eco.toml`) beside the model tests, the flow through placement and the early
sign-off (eight threads), and each step prints its time. `.ci/run` from a
fresh clone of commit d726ea7 with an empty HOME took 38 minutes (function 7,
flow 37, early sign-off 2), against 63 minutes before the function checks ran
beside the flow and the 20 aimed at. Global placement takes about 19 of the
flow's minutes, and no change tried made it shorter without a worse
placement (runs/place_time.rst). Since the checks of the patched copy were
added (commit f102e8b), CI passed on the landing of commit 22d5db9 in 4,812 s
(80 minutes). `.ci/run` of commit 8f4937e from a fresh clone with an empty
HOME on this slower machine passed in 87 minutes: model tests 20 s, function
11 min, the patched copy's function 11 min, flow 82 min (beside the two
function steps), early sign-off 4 min. The flow through placement is what CI
waits for.
