# Symi-TSS

Symi-TSS is the FCP read-data transmit sequence scheduler for two 64GFC target
ports, one hard block (`tss`) in ASAP7. It keeps 2,048 exchange contexts in
eight 256x128 SRAMs, reads payload over a 256-bit AXI4 master into four more
SRAMs, and in every cycle of `core_clk` (800 MHz) picks the exchange that sends
each port's next frame, by deficit round-robin under BB_Credit. The MACs run on
`mac_clk` (450 MHz), the register ring on `ring_clk` (100 MHz), and the modes
are `func` and `shift`.

![Routed layout of release 1.1 (layout release11): six SRAMs along the north edge and six along the south edge, logic in the band between](runs/tss_final_r11.png)

*Release 1.1 (layout release11), final database of run 7 (`make release-1.1` of
f102e8b from a fresh clone), which run 8 signed off. Routing view, halved.*

The documents are in doc/ (start at doc/index.rst), with the release notes and
history of releases 1.0 and 1.1 in Symi-TSS releases. Run records are in runs/
(runs/flow_runs.csv is the table), the sign-off configuration in signoff/.

## Targets and results

The figures are those of release 1.1, the current signed-off release, on
layout release11 at commit a00742b (runs/release11.rst). The RTL on main is release
2.0's since commit a8cc88e. Its layout (release20) is built and not yet signed off.

| target (Symi-TSS requirements, Targets) | limit | release11 (1.1) |
|---|---|---|
| setup at SS with 5% OCV, func and shift | 0 ps | +21.1 ps func (the context SRAM `ce_in` path), +268.7 ps shift |
| hold at SS, TT and FF, func and shift | 0 ps | +33.8 ps SS, +18.5 ps TT, +7.62 ps FF (an SRAM write-data pin, an estimate because the SRAM has a typical view only) |
| core_clk insertion delay, every sink, extracted (own check) | 350 ps | 321 ps at SS, 204 ps at FF, mac_clk 119 ps at SS |
| skew among unscheduled sinks, extracted (own check) | 80 ps | 45 ps at SS and 33 ps at FF (core_clk), mac_clk 15 ps at SS |
| scheduled offsets within 15 ps of target | 15 ps | none scheduled (doc/skew_schedule.rst) |
| clock transition at every tree pin, both modes, SS and FF (own check and sign-off) | 125 ps | 121.6 ps at SS, 83.9 ps at FF (core_clk root buffer input) |
| hold-buffer area at FF (own check) | 10% of cell area | 7.24% (11,890 buffers) |
| SLVT share of cells (own check) | 35% | 10.2% |
| outline and starting utilization (own check, sign-off goal) | 1.5:1, 54%, 59,890 um2 | 200.178 x 299.16 um die (59,885 um2), 54.04% at the floorplan |
| static IR drop per rail (an estimate, 5 mW per SRAM added to its model's own power) | 3% | 1.66% worst rail (11.6 mV, VSS) |
| slew at SS (sign-off electrical) | 0.32 ns | 0 pins over, worst 0.2993 ns |
| DRC and routing | clean | 0 markers in the judged rules on the 126 of 630 windows that sign-off samples (52,219 more in 15 rules that stock blocks break too, not judged), router 0 markers |
| line and branch coverage | 90% | 99.26% lines, 98.81% branches |
| mutants caught | 85% | 90.0% (27 of 30), control 75% (15 of 20) |
| decisions per core cycle, payload bytes per mac cycle (bench) | 1, 16 | 1.000, 16.000 |
| power, workload at TT (an estimate, as above) | | 113.2 mW (88.5 mW in the SRAMs, 24.8 mW in the cells, 1.86 mW leakage) |
| SRAM accesses while `scan_en` is high (own scan shift check) | 0 | 0 |

## Releases

Releases are named by commit, since the repository carries no tags. Each is
built and signed off from its own commit with its own command.

| release | commit | layout run | verdict | what changed | command |
|---|---|---|---|---|---|
| 1.0 | 8f4af93 | release_r10 (runs/release_r10.rst) | SIGNOFF PASS, 27 checks with `--record`, 29 with `--release` | first release | `git checkout 8f4af93`, then `make signoff THREADS=12 BACKEND_THREADS=12` |
| 1.1 | a00742b | release11, runs 7 and 8 (runs/release11.rst) | SIGNOFF PASS, 29 checks with `--record`, 30 with `--release`, every own check and `make handoff` pass | functional ECO on release 1.0's database: host addresses past 2^40 refused, SRAMs held in shift, early and late timing models, SRAM accesses counted by the scan shift check | `git checkout a00742b`, then `make release-1.1 THREADS=12 BACKEND_THREADS=12`, whose last step is `make release-1.1-signoff` (run alone, it signs off a built layout) |
| 2.0 | in progress on main | release20, run 1 (runs/release20.rst), layout complete, sign-off not run to its end | **not signed off** | base respin from RTL with release 1.1's changes in the RTL and 97 spare clusters in the layout, models over a load range, CI to global placement | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss.toml --release` |

## Closed and open

Releases 1.0 and 1.1 are signed off. Release 2.0 is **not signed off**. Its
first step is closed: release 1.1's RTL changes, bench steps, SRAM model access
counter and reference model change are in rtl/, tb/, rtl_models/ and model/,
and the patch machinery is gone (commit a8cc88e, where `make sim` passes its
twelve runs and `make model-test` its 35 tests).

Closed for release 2.0 so far:
- Spare cells: 97 clusters (1,358 cells) on a 34 x 17 um brick grid, created
  after the scan stitch in the global placement hook, and the own spare check
  (`make own-spare`), seen to fail on release11 (no spares) and on a database
  with broken spares (runs/spare_cells.rst, on release11's global placement).
- Hand-off models over 1 to 20 fF and `BUFx2` to `BUFx8` drivers, failing on
  release 1.1's models and passing on models built from release11
  (runs/handoff_range.rst).
- CI in a placement variant of its own, through global placement, in 18
  minutes (below).
- Three bench steps for surviving control mutants (`credit_slots`,
  `ar_turns`, `walker_pause`; control mutants 95%, up from 75%), with the rules
  they check in the specification and the interface.

Open for release 2.0:
- The release run (one `make signoff` from a fresh clone of 90c9145 with an
  empty build folder) built the whole layout in 4 h 14 min, and was stopped
  during its sign-off at the end of the session (runs/release20.rst). It goes
  on in the next session in the same build folder. Release 2.0 therefore has
  no sign-off, and the table above keeps release 1.1's figures. Two misses
  stand in signoff/pending: hold -1.47 ps at FF in shift on one scan input
  path (sign-off slack), and clock transition 135.5 ps against 125 ps at one
  leaf buffer's input (own check). The other own checks run by hand on its
  final layout pass (clock tree, hold buffers, Vt mix, utilization, scan
  shift, reset, spares), and `make handoff` has not run on it.
- Surviving mutants 3, 18 and 27 (as in release 1.0), and control mutant 106.

## Tools

The project needs the installed `signoff` command (its sign-off, `signoff run
signoff/tss.toml`), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
OpenSTA, KLayout, Python 3.11, and rumur for the Murphi models (outside CI).

## Commands

| command | what it does |
|---|---|
| `make ci` | what CI runs on every landing (lock, design, bench, coverage and mutants through `signoff`, the reference model's tests, CI's placement through global placement with its checks, and `signoff run --early` on that database) |
| `make sim` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models (needs rumur and installs nothing) |
| `make model-test` | the Python reference model's tests |
| `make synth`, `make floorplan`, `make place` | the flow through placement (variant `base` unless `FLOW_VARIANT` says otherwise), with the scan stitch and the spare cells after global placement |
| `make flow-ci-place`, `make flow-check` | CI's placement (variant `ci`, to global placement), and the floorplan, scan, constraint, macro, supply and spare checks on it |
| `make cts`, `make route`, `make final`, `make eco`, `make views` | clock tree, routing, fill and GDS, the routed-database ECO over the kept wires, and the hand-off views, on the variant that `BACKEND_VARIANT` names, started from the placement of `BACKEND_FROM` |
| `make own-checks` | the project's own checks (scan shift with SRAM accesses, four-state reset, clock tree figures, hold buffers, Vt mix, utilization, clock transition, spare cells) |
| `make own-spare` | the spare check alone (`OWN_DB`, and `OWN_SPARE_STAGE=global` before detailed placement) |
| `make size` | flip-flops and cells by unit from the flat and the unit-kept synthesis |
| `make handoff` | stand-alone SDCs checked in a bare OpenSTA against the sign-off run, early and late Liberty models per corner characterized over 1 to 20 fF and `BUFx2` to `BUFx8` drivers and checked against the flat block (fails on a functional port more than 2 ps optimistic at any grid point), the measured skew table |
| `make signoff` | every result from a clean checkout to GDS, the routed-database ECO and the views, then `signoff run signoff/tss.toml`, the own checks and `make handoff`, and fails if any fails (`THREADS` for placement and sign-off, `BACKEND_THREADS` for the later stages, 8 each by default) |

## CI

`make ci` runs the function checks (lock, design, bench on the RTL, coverage
and mutants, six threads) beside the model tests, CI's own placement (variant
`ci`, through global placement without the timing-driven and resize repairs),
the placed-design checks on it (floorplan, scan, constraints, macros, supply
and spares) and the early sign-off, and prints each step's time against an aim
of 20 minutes. A `.ci/run` of a fresh clone of commit a2e71e9 with an empty
HOME took these times, while the release run's detailed routing used 12 of
the machine's 15 cores. An earlier `.ci/run` in the same session, of the same
steps while another flow was placing, took 1,087 s (runs/ci_variant.rst).

| step | time |
|---|---|
| function checks (beside the rest) | 693 s |
| model tests | 40 s |
| placement to global placement (synthesis 610 s, floorplan 144 s, global placement 291 s) | 1,126 s |
| placed-design checks and spare check | 181 s |
| early sign-off (beside the checks) | 230 s |
| whole run | 1,396 s (23 min) |

The run is over the aim by about three minutes. The rest is the flow's own
Yosys synthesis of the full design (610 s), which must end before the placed
checks and the early sign-off can start, and which CI cannot skip, because
those checks judge its netlist.
