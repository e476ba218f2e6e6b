# Symi-TSS

Symi-TSS is the FCP read-data transmit sequence scheduler for two 64GFC target
ports, one hard block (`tss`) in ASAP7. It keeps 2,048 exchange contexts in
eight 256x128 SRAMs, reads payload over a 256-bit AXI4 master into four more
SRAMs, and in every cycle of `core_clk` (800 MHz) picks the exchange that sends
each port's next frame, by deficit round-robin under BB_Credit. The MACs run on
`mac_clk` (450 MHz), the register ring on `ring_clk` (100 MHz), and the modes
are `func` and `shift`.

![Layout of release 2.0 (layout release_eco2): six SRAMs along the north edge and six along the south edge, logic in the band between](runs/tss_final_r20.png)

*Release 2.0 (layout release_eco2), final database of release20 run 2
(`make signoff` of 56fd200 from a fresh clone), placement view, halved.
Release 2.1 (layout release21) keeps every cell and its place; its used
spares and new wires are in runs/tss_metal_release21.png, from the final
database of release21 run 2.*

The documents are in doc/ (start at doc/index.rst), with each release's
notes, known misses and figures in Symi-TSS releases. Run records are in
runs/ (runs/flow_runs.csv is the table), the sign-off configuration in
signoff/.

## Targets and results

Release 3.0 has no signed-off layout yet (see Closed and open), so the
figures are release 2.1's, on layout release21 of its release run
(runs/release21.rst, run 2), from `signoff run signoff/tss21.toml --record`,
the own checks and `make handoff` of `make signoff` at commit 1e78764.
runs/release21.rst sets each against release 2.0's (release_eco2, release20
run 2); the last column gives release 2.0's figure where it differs.

| target (Symi-TSS requirements, Targets) | limit | release 2.1 (release21, release run 2) | release 2.0, where it differs |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | 0 ps | +16.4 ps func (the context SRAM `ce_in` path), +64.8 ps shift (the register ring read path through the new address decode) | +16.6 ps, +171.4 ps |
| hold at SS, TT and FF, func and shift | 0 ps | +36.5 ps SS, +21.8 ps TT, +8.07 ps FF (scan links between flip-flops); the flag's two scan links +57.2 and +33.3 ps at FF (the ECO stage's own timing report) | |
| core_clk insertion delay, every sink, extracted (own check) | 350 ps | 319 ps at SS, 206 ps at FF (14,773 sinks, the flag's flip-flop among them), mac_clk 117 ps at SS | 14,772 sinks |
| skew among unscheduled sinks, extracted (own check) | 80 ps | 62 ps at SS and 40 ps at FF (core_clk), mac_clk 13 ps at SS | 41 ps at FF |
| scheduled offsets within 15 ps of target | 15 ps | none scheduled (doc/skew_schedule.rst) | |
| clock transition at every tree pin, both modes, SS and FF (own check and sign-off) | 125 ps | 104.9 ps at SS (core_clk root buffer input), 94.6 ps at FF | |
| hold-buffer area at FF (own check) | 10% of cell area | 7.24% (12,063 buffers) | |
| SLVT share of cells (own check) | 35% | 9.4% | |
| outline and starting utilization (own check, sign-off goal) | 1.5:1, 54%, 59,890 um2 | 200.178 x 299.16 um die (59,885 um2), 54.13% at the floorplan | |
| no cell added, removed, resized or moved (sign-off goals of release 2.1, `frozen`) | 0 | 0, 0, 0, 0; base layers, pins, outline and clock tree unchanged but the flag's flip-flop; 42 nets rerouted | |
| static IR drop per rail (an estimate, 5 mW per SRAM added to its model's own power) | 3% | 1.66% worst rail (11.6 mV, VSS), 1.43% VDD | |
| slew at SS (sign-off electrical) | 0.32 ns | 0 pins over, worst 0.3007 ns | |
| DRC and routing | clean | 0 markers in the judged rules on the 126 of 630 windows that sign-off samples (52,440 more in 15 rules that stock blocks break too, not judged), router 0 violations | 52,592 not judged |
| line and branch coverage | 90% | 99.26% lines, 98.82% branches | 98.81% branches |
| mutants caught | 85% | 90.0% (27 of 30), control 95% (19 of 20) | |
| decisions per core cycle, payload bytes per mac cycle (bench) | 1, 16 | 1.000, 16.000 | |
| power, workload at TT (an estimate, as above) | | 113.2 mW (88.5 mW in the SRAMs, 24.7 mW in the cells, 1.84 mW leakage) | |
| SRAM accesses while `scan_en` is high (own scan shift check) | 0 | 0 (24 chains, 15,671 flip-flops, chain 4 704 long) | 15,670 flip-flops |
| spare cells (own spare check) | every cell within 25 um of each type | 97 clusters, 1,358 cells, 15 in use; farthest cell from a free spare of a type 33.4 um, reported and not judged after a metal-only ECO | 23.9 um, none in use |

## Releases

Releases are named by commit, since the repository carries no tags. Each is
built and signed off from its own commit with its own command.

| release | commit | layout run | verdict | what changed | command |
|---|---|---|---|---|---|
| 1.0 | 8f4af93 | release_r10 (runs/release_r10.rst) | SIGNOFF PASS, 27 checks with `--record`, 29 with `--release` | first release | `git checkout 8f4af93`, then `make signoff THREADS=12 BACKEND_THREADS=12` |
| 1.1 | a00742b | release11, runs 7 and 8 (runs/release11.rst) | SIGNOFF PASS, 29 checks with `--record`, 30 with `--release`, every own check and `make handoff` pass | functional ECO on release 1.0's database: host addresses past 2^40 refused, SRAMs held in shift, early and late timing models | `git checkout a00742b`, then `make release-1.1 THREADS=12 BACKEND_THREADS=12` |
| 2.0 | 87c8042 | release_eco2, release20 run 2 (runs/release20.rst) | SIGNOFF PASS, 28 checks with `--record`, 29 with `--release`, every own check and `make handoff` pass | base respin from RTL with release 1.1's changes, 97 spare clusters for metal-only ECOs, models over a load range, CI to global placement | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss.toml --release` |
| 2.1 | 1e78764 | release21, release run of two parts (runs/release21.rst) | SIGNOFF PASS, 29 checks with `--record`, 30 with `--release`, every own check and `make handoff` pass | metal-only ECO on release 2.0's layout: `status` bit 3 `host_error` in 15 spare cells, only wires and vias changed | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss21.toml --release` |
| 3.0 | not released | none yet; development runs dev30a and dev30b (runs/dev30.rst) | not signed off | respin from RTL with 2.1's flag in the RTL: SRAM clock gates, clock gates on flip-flop groups, scan links re-ordered after the tree, hold repair by class, power recovery by a slower Vt | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss.toml --release` |

## Closed and open

Release 3.0, the power and area recovery respin, is in development and not
signed off. Its release run (one `make signoff` of the 3.0 commit from a
fresh clone, then `signoff run signoff/tss.toml --release`) has not started.
Its targets stand in Symi-TSS specification, Release 3.0 power and area
recovery, and as goals in signoff/tss.toml and bars of the own checks.

Closed for release 3.0 so far:
- Release 2.1's host error flag, reference model change and bench step are
  in rtl/, model/ and tb/ (tb/ equals the locked 2.1 testbench), and the
  patch copy of 2.1 has left main. On the 3.0 RTL with every gate below,
  CI's `signoff run --only lock,design,bench,coverage,mutants` passes:
  99.27% lines, 98.83% branches, mutants 86.7% (26 of 30) and control 95%
  (19 of 20), and the 37 model tests pass.
- The analysis of release 2.1's layout (runs/analysis_r21.rst, `make
  analysis`): the cells draw 24.74 mW, of which the tree 8.65 and the
  flip-flops 9.82; 8,189 flip-flops sit on ungated leaves; 94% of the 12,063
  hold buffers are single `HB4xp67` cells on scan links, lost against the
  20 ps repair margin rather than the skew.
- SRAM clock gates (design review D1, D2): each macro is clocked through a
  `clock_gate` in `sram_256x128`, whose assertion that an access comes with
  the enable holds in all twelve runs; `make formal` proves the same
  implication on `context_store` and `payload_buffer` from reset and from any
  state, and three bad enables fail both (runs/sram_clock_gate_enable.rst).
  The tree stage places each gate beside its macro with a branch buffer
  after it (runs/cts_gates_scan.rst).
- 82 clock gates on flip-flop groups that hold most cycles, 3,246 flip-flops,
  expected to save about 5.0 mW at the workload's enable duties, an estimate
  from the measured duties (runs/flop_clock_gates.rst).
- Scan links re-ordered after the tree, a leaf's flip-flops together and from
  later to earlier arrival, with the chain table the scan shift check reads;
  hold repair by class, with scan links at a 10 ps margin after a slower Vt
  on the launch flip-flop. On development run dev30b's tree: 917 hold buffers
  (93.5 um2) against release 2.1's 12,031 at the same stage (runs/dev30.rst).
- Release 3.0's goals (`power_mw` at most 101.9, `cell_area_um2` at most
  16,140) in signoff/tss.toml, and own checks for standard-cell power (22.2
  mW), hold-buffer area (615 um2), the twelve SRAM clock gates and the mac and
  ring spare flip-flops, each seen to fail on release 2.1 or a doctored input
  (runs/own_checks_r30.rst). `make signoff` builds 3.0 from its RTL.
- The specification's Memories section and release 3.0 section, and design
  review rows D1 to D8.

- Development run dev30b, routed (0 violations) and finished without the
  ECO rounds, then judged by `signoff run --only
  placement,power,parasitics,slack,clocks,electrical,goals`: the standard
  cells draw 19.25 mW at TT on the workload (bar 22.2 mW; release 2.1 24.74),
  the SRAM model 8.62 mW (28.50), 87.86 mW in all with sign-off's 5 mW per
  SRAM (bar 101.9 mW; an estimate), 15,941 um2 of standard cells (bar
  16,140) and 93.6 um2 of hold buffers (bar 615), all from sign-off's power
  table and the own checks' area rule (runs/dev30.rst).

Open for release 3.0:
- No 3.0 layout has been through the routed-database ECO rounds, a whole
  sign-off, the own checks or `make handoff`, so no figure above is a
  release figure. dev30b's routed database before the ECO missed setup at SS
  by 8.3 ps (20 endpoints), hold at FF by 1.1 ps (2 endpoints) and the slew
  limit at 12 pins, which is what the ECO rounds are for (release 2.0 read
  -9.7 ps there).
- On trial tree databases of the 3.0 placement (runs/repair_recovery.rst,
  runs r3 and r2c, placement parasitics) the own clock-tree check fails:
  core_clk insertion 406 ps against 350 and skew 86 ps against 80 at SS, the
  same with and without the hold and power changes. dev30b (built before the
  power recovery moved tree cells) passed sign-off's clocks check, but the own
  check was not run on it. The power recovery now leaves clock-network cells
  at their Vt; its first version, in dev30b's successors only, moved them.
- The power recovery by a slower Vt at the tree stage
  (flow/scripts/eco_procs.tcl), which replaced `repair_timing -recover_power`
  after dev30b showed that step eating the setup margin and leaving 677 slew
  misses, has run only on release 2.1's tree.
- The mac_clk and ring_clk spare flip-flops stay on release 2.0's spare
  grid. The own check holds the nearest free spare flip-flop to each register
  of the domain to 40 um of an ungated leaf net of that domain, which the
  grid meets (release 2.1: 14.4 and 15.2 um); the plan's figure of about 270
  um is the farthest cluster, which no placement of the grid can bring under
  40 um. Clusters of the domains' own were tried and left out
  (runs/repair_recovery.rst).
- The metal-only ECO scripts still default to release 2.0's layout and chain
  table, and `metal_eco.tcl` does not write the new inversion column of the
  chain table when it adds a flip-flop.
- Mutant survivors 3 (new: `u_ctx_update.g_left[3].close_q` stuck at 0, a
  left-head entry that only `reset_min` fills, with no sequence open), 4, 18
  and 28, and control survivor 105 (release 2.1's 3, 18, 27 and 106,
  renumbered by the edited text). The bench is locked, so they stay listed.
- `make formal-bad` timed out at 300 s in 2 of 6 runs on the queued-write
  case under load; it is a manual check.

Release 2.1 is signed off: commit 1e78764 on layout release21, from one
`make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` of a fresh
clone that ran over two sessions in the same build folder (runs/release21.rst,
runs 1 and 2), then `signoff run signoff/tss21.toml --release`. SIGNOFF PASS
with 29 checks passed with `--record` and 30 with `--release`
(runs/release21/signoff_record.txt, runs/release21/signoff_release.txt),
every own check passes (runs/release21/own_checks.txt), and `make handoff`
passes (runs/release21/handoff.txt).

Closed for release 2.1:
- Specification: the register and reset tables of Symi-TSS interface, the
  release 2.1 section of Symi-TSS specification, design review rows C1 to C6.
- The RTL, bench and model change as patches in eco/, applied to a copy
  (runs/release21_bench.rst): the `host_error` step fails on the 2.0 RTL and
  passes on the copy; coverage 99.26% lines and 98.82% branches, mutants
  90% and control 95%, with 2.0's survivors and no new one.
- Base identity: the release run rebuilt release 2.0's layout byte for byte
  (every database through `release_eco2` equal to release20 run 2's), and
  `make base-identity` read it as the recorded digest
  (runs/release20/layout_digest.txt); the step fails on a copy with one cell
  moved by one site (runs/release21_identity.rst). This is also the proof
  that release 2.0 rebuilds with `make signoff`.
- The metal-only ECO (`make metal-eco`, flow/scripts/metal_eco.tcl on the
  gate-level patch eco/metal/host_error.v): 15 spares, no cell added,
  removed, resized or moved, both new scan links holding at FF (+57.2 and
  +33.3 ps), 0 route and 0 antenna violations; its layout digest is in
  runs/release21/layout_digest.txt and its picture in
  runs/tss_metal_release21.png. The own checks read its used-spare list and
  chain table (runs/release21_own_checks.rst).
- `make signoff` in stages keyed by their inputs' content: the run stopped
  at the end of a session in ECO round 2 went on in the next one from that
  stage (runs/release21/stages.txt).

Open for release 2.1, as weaknesses:
- After the ECO the free spares' reach is 33.4 um (limit of the grid as
  placed 25 um), since the ECO took the only `AOI22` of two clusters; the
  spare check reports it without failing.
- The address decode took 107 ps of the ring read path's shift margin, more
  than the 70 to 100 ps that the plan allowed, because its gates sit in two
  clusters 28 um apart.
- Mutants 3, 18 and 27 and control mutant 106 survive, as in release 2.0.

Releases 1.0, 1.1 and 2.0 are signed off; their changes and known misses
are in Symi-TSS releases. Release 2.0 is commit 87c8042 on layout
release_eco2 (release20 run 2), built with its own command from that commit.

## Tools

The project needs the installed `signoff` command (its sign-off, `signoff run
signoff/tss.toml`), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
OpenSTA, KLayout, Python 3.11, and rumur for the Murphi models (outside CI).

## Commands

| command | what it does |
|---|---|
| `make ci` | what CI runs on every landing (lock, design, bench, coverage and mutants through `signoff` on the RTL, the SRAM clock enable proofs, the reference model tests, CI's placement through global placement with its checks, and `signoff run --early` on that database) |
| `make sim` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models (needs rumur and installs nothing) |
| `make model-test` | the Python reference model's tests |
| `make formal`, `make formal-bad` | the SBY proofs that every context and payload bank access comes with its clock enable, and the same proofs on the bad enables of formal/bad, each of which must fail |
| `make synth`, `make floorplan`, `make place` | the flow through placement (variant `base` unless `FLOW_VARIANT` says otherwise), with the scan stitch and the spare cells after global placement |
| `make flow-ci-place`, `make flow-check` | CI's placement (variant `ci`, to global placement), and the floorplan, scan, constraint, macro, supply and spare checks on it |
| `make cts`, `make route`, `make final`, `make eco`, `make views` | clock tree, routing, fill and GDS, the routed-database ECO over the kept wires, and the hand-off views, on the variant that `BACKEND_VARIANT` names, started from the placement of `BACKEND_FROM` |
| `make own-checks` | the project's own checks on the layout that `OWN_VARIANT` names (`release30` by default): scan shift with SRAM accesses, four-state reset, clock tree figures with the twelve SRAM clock gates, hold buffers, Vt mix, utilization, clock transition with the SRAM clock gates, spare cells, and standard-cell power from the sign-off run in `OWN_SIGNOFF`. Release 3.0's bars are make variables: `OWN_CELL_POWER_MW=22.2` (power at TT on the workload, less the SRAMs' share), `OWN_HOLD_AREA_UM2=615` (beside the 10% share), `OWN_SRAM_GATES=12`, and `OWN_SPARE_LEAF_UM=40` (the `mac_clk` and `ring_clk` spare flip-flops to an ungated leaf net of their domain, after the tree) |
| `make own-spare` | the spare check alone (`OWN_DB`, and `OWN_SPARE_STAGE=global` before detailed placement) |
| `make analysis` | power by group at TT on the workload, SRAM accesses, clock gating by unit, hold repair by endpoint class and cell area by class of a signed-off layout (`ANALYSIS_LAYOUT`, `release30` by default), and the expected saving of each release 3.0 lever, into runs/analysis_NAME |
| `make size` | flip-flops and cells by unit from the flat and the unit-kept synthesis |
| `make handoff` | stand-alone SDCs checked in a bare OpenSTA against the sign-off run, early and late Liberty models per corner characterized over 1 to 20 fF and `BUFx2` to `BUFx8` drivers and checked against the flat block (fails on a functional port more than 2 ps optimistic at any grid point), the measured skew table |
| `make signoff` | release 3.0 from a clean checkout, built from its RTL: synthesis, placement, tree, routing and finish (variant `release30_route`), two routed-database ECO rounds (`release30_eco1`, then the final layout `release30`) and its views, then `signoff run signoff/tss.toml`, the own checks and `make handoff` on `release30`, and fails if any fails (`THREADS` for placement and sign-off, `BACKEND_THREADS` for the later stages, 8 each by default). A layout stage whose inputs have the same content as when it last passed is skipped, so a stopped run goes on from the stage where it stopped, and build/stages.log gives each stage's start, end and time |
| `make base-identity` | the digest of a final database (`IDENTITY_DB`, release 2.0's `release_eco2` by default; every instance with its master, place, orientation and status, fill and taps included, every connection, pin and wire) against a recorded digest (`IDENTITY_RECORD`, release 2.0's runs/release20/layout_digest.txt by default); fails on any difference and names the parts that differ |

## CI

`make ci` runs the function checks on the RTL (lock, design, bench, coverage
and mutants through `signoff run signoff/tss.toml --only`, six threads) and
then the SRAM clock enable proofs (`make formal`, a few seconds), beside the
reference model tests, CI's own placement of the design (variant `ci`,
through global placement without the timing-driven and resize repairs), the
placed-design checks on it (floorplan, scan, constraints, macros, supply and
spares) and the early sign-off, and prints each step's time against an aim of
20 minutes. The times below are from a `.ci/run` of a fresh clone of commit
deae8f7 with an empty HOME, which ran beside an eight-thread detailed route of
development run dev30b, so they are longer than on an idle machine.

| step | time |
|---|---|
| function checks on the RTL (beside the rest) | 551 s |
| SRAM clock enable proofs | 7 s |
| model tests | 16 s |
| placement to global placement (synthesis 330 s, floorplan 106 s, global placement 210 s) | 658 s |
| placed-design checks and spare check | 137 s |
| early sign-off (beside the checks) | 157 s |
| whole run | 831 s (13 min 51 s) |

All six steps passed, within the aim. The longest step is CI's placement,
most of it the flow's own Yosys synthesis of the full design, which must end
before the placed checks and the early sign-off can start.
