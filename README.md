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

The layout of record is release_r10: one `make signoff THREADS=12
BACKEND_THREADS=12 SIGNOFF_ARGS=--record` from a fresh clone of commit dc44f92
with an empty build folder, 2 h 21 min to the end of its own checks
(runs/release_r10.rst). Every figure below is from that run.

| target (Symi-TSS requirements, Targets) | limit | result |
|---|---|---|
| setup at SS with 5% OCV, func and shift | 0 ps | +24.6 ps func, +268.7 ps shift |
| hold at SS, TT and FF, func and shift | 0 ps | +33.8 ps SS, +18.4 ps TT, +7.63 ps FF (an SRAM write-data pin, an estimate: the SRAM has a typical view only) |
| core_clk insertion delay, every sink, extracted (own check) | 350 ps | 321 ps at SS, 204 ps at FF; mac_clk 119 ps at SS |
| skew among unscheduled sinks, extracted (own check) | 80 ps | 45 ps at SS, 33 ps at FF (core_clk); mac_clk 15 ps at SS |
| scheduled offsets within 15 ps of target | 15 ps | none scheduled (doc/skew_schedule.rst) |
| clock transition at every tree pin, both modes, SS and FF (own check and sign-off) | 125 ps | 121.6 ps at SS, 83.9 ps at FF (core_clk root buffer input) |
| hold-buffer area at FF (own check) | 10% of cell area | 7.24% (11,890 buffers) |
| SLVT share of cells (own check) | 35% | 10.1% |
| outline and starting utilization (own check, sign-off goal) | 1.5:1, 54%, 59,890 um2 | 200.178 x 299.16 um die (59,885 um2), 54.04% at the floorplan |
| static IR drop per rail (an estimate: 5 mW per SRAM added to its model's own power) | 3% | 1.66% worst rail (11.6 mV, VSS) |
| slew at SS (sign-off electrical) | 0.32 ns | 0 pins over, worst 0.2993 ns |
| DRC and routing | clean | 0 markers in the judged rules on the 126 of 630 windows that sign-off samples (52,179 more in 15 rules that stock blocks break too, not judged); router 0 markers |
| line and branch coverage | 90% | 99.0% lines, 98.5% branches |
| mutants caught | 85% | 86.7% (26 of 30); control 75% (15 of 20) |
| decisions per core cycle, payload bytes per mac cycle (bench) | 1, 16 | 1.000, 16.000 |
| power, workload at TT (an estimate, as above) | | 113.2 mW: 88.5 mW in the SRAMs, 24.8 mW in the cells, 1.86 mW leakage |

## Closed and open

The block is **signed off**: `signoff run signoff/tss.toml` on release_r10
ends in SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt, levels,
faults and record not applicable), and the own checks all pass
(runs/release_r10/). The lock check was not applicable in that run because the
clone lies outside the project's folder. `signoff run signoff/tss.toml
--release` on the same layout, from the project's folder at commit 8f4af93
(release 1.0), also ends in SIGNOFF PASS (29 checks passed, the lock and the
comparison with runs/signoff.csv among them;
runs/release_r10/signoff_release.txt). signoff/pending is empty.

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

Open and known weaknesses are listed with the release notes below.

## Release 1.0

Release 1.0 is commit 8f4af93, tagged `tss-1.0`. `signoff run
signoff/tss.toml --release` on release_r10 at that commit ends in SIGNOFF PASS
with 29 checks passed. Later commits change only this README and the run
records.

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
- The Liberty models are optimistic against the flat block: output hold by 37
  to 69 ps at SS, input setup by 16 to 49 ps (Symi-TSS integration, Timing
  models). The top should time the block flat, or keep that margin.
- Hold at FF is +7.63 ps, on an SRAM write-data pin whose timing rests on the
  typical-only SRAM model. SRAM path timing, IR drop and power are estimates
  for the same reason and because sign-off adds 5 mW per SRAM; shift power
  (about 31 mW) is an estimate scaled from the workload.
- The worst clock transition is 121.6 ps at SS against 125 ps, at the root
  buffer's input behind the driver that the SDC assumes on `core_clk`.
- The testbench's netlist runs have no cell delays, so a synchronizer that
  resolves one edge late is not simulated. Two faults in the reset logic are
  not caught by the reset steps (runs/reset_tests.rst).
- CI takes about 40 minutes against the 20 aimed at. Global placement takes
  about 20 minutes, most of it in the first timing-driven repair, which
  rebuilds the buffer trees that the stage removes. Five variants were tried
  and none adopted (runs/place_time.rst).
- The ECO over the kept wires can stop on a pin without access point
  (DRT-1231) on a net it did not touch. The stage then removes that net's wire
  and routes again, which cost 7 minutes in release_r10.
- DRC is judged on the 126 of 630 windows that sign-off samples.
- The scan shift check passes while its simulation log holds messages of the
  SRAM model about unknown write enable or address with chip enable high from
  the start of shift; the chains compare clean.

Noticed and left alone:
- The frame counter of each port is read as two 16-bit registers, so a read
  during traffic can pair halves of two counts.
- No rule covers an exchange whose host address plus length passes 2^40.
- SRAM writes are not gated in shift, so the SRAMs lose their contents and
  toggle at 100 MHz (Symi-TSS integration, Scan).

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
| `make handoff` | stand-alone SDCs checked in a bare OpenSTA against the sign-off run, the Liberty views against the flat block, the measured skew table |
| `make signoff` | every result from a clean checkout to GDS, the ECO and the views, then `signoff run` and the own checks; fails if either fails |

`build/` holds every result; it is rebuilt from committed files. `make signoff`
passes `THREADS` to placement and the sign-off run, and `BACKEND_THREADS`
(default 8) to the clock tree, routing and ECO stages.

## CI

`make ci` runs the function checks (lock, design, bench, coverage and mutants,
six threads) beside the model tests, the flow through placement and the early
sign-off (eight threads), and each step prints its time. `.ci/run` from a
fresh clone of commit d726ea7 with an empty HOME took 38 minutes (function 7,
flow 37, early sign-off 2), against 63 minutes before the function checks ran
beside the flow and the 20 aimed at. Global placement takes about 19 of the
flow's minutes, and no change tried made it shorter without a worse
placement (runs/place_time.rst).
