# Symi-TSS

Symi-TSS is the FCP read-data transmit sequence scheduler for two 64GFC target
ports, one hard block (`tss`) in ASAP7. It keeps 2,048 exchange contexts in
eight 256x128 SRAMs, reads payload over a 256-bit AXI4 master into four more
SRAMs, and in every cycle of `core_clk` (800 MHz) picks the exchange that sends
each port's next frame, by deficit round-robin under BB_Credit. The MACs run on
`mac_clk` (450 MHz), the register ring on `ring_clk` (100 MHz), and the modes
are `func` and `shift`.

![Layout of release 3.0 (layout release30): six SRAMs along the north edge and six along the south edge, logic in the band between](runs/tss_final_release30.png)

*Release 3.0 (layout release30), final database of its release run
(runs/release30.rst), placement view, halved (`make picture
BACKEND_VARIANT=release30`).*

The documents are in doc/ (start at doc/index.rst), with each release's
notes, known misses and figures in Symi-TSS releases. Run records are in
runs/ (runs/flow_runs.csv is the table), the sign-off configuration in
signoff/.

## Targets and results

The figures are release 3.0's, on layout release30 of its release run
(runs/release30.rst): `signoff run signoff/tss.toml --record` of `make
signoff` at commit 5cb9f87 (build/signoff/tss/report.json,
runs/release30/signoff_record.txt), the own checks
(runs/release30/own_checks.txt) and `make handoff` of the same run. The
layout stages ran at commit a9794ea in the same clone, and no input of
theirs changed up to 5cb9f87. The last column gives release 2.1's figure
(layout release21, runs/release21.rst), which is no longer current.

| target (Symi-TSS requirements, Targets) | limit | release 3.0 (release30) | release 2.1 |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | 0 ps | +17.9 ps func (context store `shared_data_xid[1]` to `entry_data[241]`), +197.9 ps shift (the register ring read path) | +16.4 ps, +64.8 ps |
| hold at SS, TT and FF, func and shift | 0 ps | +23.7 ps SS, +16.5 ps TT, +8.1 ps FF (scan links between flip-flops) | +36.5, +21.8, +8.07 ps |
| core_clk insertion delay, every sink, extracted (own check) | 350 ps | 337 ps at SS, 217 ps at FF (14,765 sinks, the 12 SRAM clock pins among them), mac_clk 118 ps at SS | 319 ps, 206 ps |
| skew among unscheduled sinks, extracted (own check) | 80 ps | 55 ps at SS and 40 ps at FF (core_clk), mac_clk 17 ps at SS | 62 ps, 40 ps |
| scheduled offsets within 15 ps of target | 15 ps | none scheduled (doc/skew_schedule.rst) | |
| clock transition at every tree pin, both modes, SS and FF (own check and sign-off) | 125 ps | 97.4 ps at SS (core_clk root buffer input), 62.7 ps at FF; SRAM clock gates 59.6 ps | 104.9 ps, 94.6 ps |
| hold-buffer area at FF (own check) | 10% of cell area | 0.48% (745 buffers, 75.6 um2; release 3.0 bar 615 um2) | 7.24% (12,063 buffers) |
| SLVT share of cells (own check) | 35% | 4.6% | 9.4% |
| outline and starting utilization (own check, sign-off goal) | 1.5:1, 54%, 59,890 um2 | 200.178 x 299.16 um die (59,885 um2), 53.72% at the floorplan | 54.13% |
| static IR drop per rail (an estimate, 5 mW per SRAM added to its model's own power) | 3% | 1.22% worst rail (8.56 mV, VSS), 1.05% VDD | 1.66% |
| slew at SS (sign-off electrical) | 0.32 ns | 0 pins over, worst 0.2988 ns | 0.3007 ns |
| DRC and routing | clean | 0 markers in the judged rules on the 126 of 630 windows that sign-off samples (51,718 more in 16 rules that stock blocks break too, not judged), router 0 violations | 52,440 not judged |
| line and branch coverage | 90% | 99.28% lines, 98.85% branches | 99.26%, 98.82% |
| mutants caught | 85% | 90.0% (27 of 30), control 95% (19 of 20) | |
| decisions per core cycle, payload bytes per mac cycle (bench) | 1, 16 | 1.000, 16.000 | |
| power, workload at TT (an estimate, as above; release 3.0 goal 101.9 mW) | | 87.53 mW (68.61 mW in the SRAMs, 18.92 mW in the cells against the bar of 22.2, 1.77 mW leakage) | 113.2 mW (24.7 mW in the cells) |
| standard-cell area (release 3.0 goal 16,140 um2) | | 15,793 um2 | 16,988 um2 |
| SRAM accesses while `scan_en` is high (own scan shift check) | 0 | 0 (24 chains, 15,663 flip-flops, longest 703) | |
| spare cells (own spare check) | every cell within 25 um of each type | 97 clusters, 1,358 cells; farthest cell from a spare of a type 23.8 um; mac_clk and ring_clk spare flip-flops within 7.9 and 10.3 um of an ungated leaf net of their domain (bar 40 um) | 33.4 um after its metal-only ECO |

## Releases

Releases are named by commit, since the repository carries no tags. Each is
built and signed off from its own commit with its own command.

| release | commit | layout run | verdict | what changed | command |
|---|---|---|---|---|---|
| 1.0 | 8f4af93 | release_r10 (runs/release_r10.rst) | SIGNOFF PASS, 27 checks with `--record`, 29 with `--release` | first release | `git checkout 8f4af93`, then `make signoff THREADS=12 BACKEND_THREADS=12` |
| 1.1 | a00742b | release11, runs 7 and 8 (runs/release11.rst) | SIGNOFF PASS, 29 checks with `--record`, 30 with `--release`, every own check and `make handoff` pass | functional ECO on release 1.0's database: host addresses past 2^40 refused, SRAMs held in shift, early and late timing models | `git checkout a00742b`, then `make release-1.1 THREADS=12 BACKEND_THREADS=12` |
| 2.0 | 87c8042 | release_eco2, release20 run 2 (runs/release20.rst) | SIGNOFF PASS, 28 checks with `--record`, 29 with `--release`, every own check and `make handoff` pass | base respin from RTL with release 1.1's changes, 97 spare clusters for metal-only ECOs, models over a load range, CI to global placement | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss.toml --release` |
| 2.1 | 1e78764 | release21, release run of two parts (runs/release21.rst) | SIGNOFF PASS, 29 checks with `--record`, 30 with `--release`, every own check and `make handoff` pass | metal-only ECO on release 2.0's layout: `status` bit 3 `host_error` in 15 spare cells, only wires and vias changed | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss21.toml --release` |
| 3.0 | 5cb9f87 | release30, release run of two parts in one clone (runs/release30.rst) | SIGNOFF PASS, 28 checks with `--record`, 29 with `--release`, every own check and `make handoff` pass | respin from RTL with 2.1's flag in the RTL: SRAM clock gates, clock gates on flip-flop groups, scan links re-ordered after the tree, hold repair by class, power recovery by a slower Vt; five port faults mended | `make signoff THREADS=12 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`, then `signoff run signoff/tss.toml --release` |

## Closed and open

Release 3.0, the power and area recovery respin with the port-fault mends,
is signed off on layout release30: SIGNOFF PASS with 28 checks passed with
`--record` at commit 5cb9f87 (runs/release30/signoff_record.txt),
and with 29 checks passed with `--release` (runs/release30/signoff_release.txt).
Every own check passes (runs/release30/own_checks.txt)
and `make handoff` passes (runs/release30/handoff.txt). signoff/pending is
empty.

Closed for release 3.0:
- Every target of Symi-TSS requirements, Targets, at SS, TT and FF in `func`
  and `shift` (table above), and release 3.0's goals and bars: power 87.53
  mW (goal 101.9), standard cells 18.92 mW (bar 22.2), cell area 15,793 um2
  (goal 16,140), hold buffers 75.6 um2 (bar 615), the twelve SRAM clock
  gates found by the clock checks, and the `mac_clk` and `ring_clk` spare
  flip-flops within 40 um of an ungated leaf net of their domain.
- The levers measured against release 2.1 (runs/release30.rst, The levers,
  measured; runs/analysis_r30 beside runs/analysis_r21): the SRAM model
  8.61 mW from 28.50, the flip-flops 6.55 mW from 9.82, the clock tree 6.73
  mW from 8.65, hold buffers 745 (75.6 um2) from 12,063 (1,229.9 um2).
- Release 2.1's host error flag, reference model change and bench step are
  in rtl/, model/ and tb/, and release 2.1's ECO files (the patches, the
  patched-copy scripts, signoff/tss21.toml and the metal-only ECO flow) stay
  in eco/release21 at their 1e78764 paths, outside the build and CI; `make
  metal-eco` and release 2.1's command run at commit 1e78764.
- SRAM clock gates (design review D1, D2): each macro is clocked through a
  `clock_gate` in `sram_256x128`, whose assertion that an access comes with
  the enable holds in all twelve runs; `make formal` proves the same
  implication on `context_store` and `payload_buffer` from reset and from any
  state, and three bad enables fail both (runs/sram_clock_gate_enable.rst).
- 82 clock gates on flip-flop groups (runs/flop_clock_gates.rst); scan links
  re-ordered after the tree with the chain table that the scan shift check
  reads; hold repair by class (runs/cts_gates_scan.rst, runs/dev30.rst).
- The own clock-tree check's placement estimate uses the tree's M5 clock-wire
  RC (runs/clock_tree_estimate.rst); on release30 it reads the extracted
  figures above.
- Five faults seen at the ports, each mended where it occurs
  (runs/port_faults.rst): a reused OX_ID meeting the old exchange's chunks
  (a completion now waits until frame issue has read or dropped the
  exchange's payload, on status 0, 3 and 4), hangs after a limit write (the
  walker stages at least one frame, and every accepted write of `max_frame`,
  `quantum_unit` or `seq_frame_limit` restarts the port's staging, in the
  specification, the reference model and the RTL), the stale error-release
  end (the walker's last-decision registers are gone), the AR turn (passed
  after every read) and the ring cut at word 3. Each regress step of the
  locked testbench fails on the RTL of 48b27af and passes now; the steps run
  first in the `chunks` run, and the bench keeps its twelve runs. Design
  review F1 to F3 cover the mends.
- The specification's Memories section and release 3.0 section, and design
  review rows D1 to D8.

Open for release 3.0, as weaknesses:
- Mutant survivors 4, 18 and 28 (`rtl/payload_buffer.sv` line 48,
  `rtl/axi_read_master.sv` line 169, `rtl/chunk_table.sv` line 283) and
  control survivor 106 (a chunk freed a second time, which only the RTL
  assertion "freed twice or never allocated" sees; the mutant check runs
  without assertions). The bench is locked, so they stay listed.
- Limit writes that follow each other faster than a staging restart (about
  200 ns) hold the port's decisions; the interface states the condition
  (design review F1).
- The SRAM part of the power figure rests on the model's clock energy, which
  the in-block clock gates remove in idle cycles, so the 87.53 mW is an
  estimate; the standard-cell bar is the judged recovery.
- The `ring_clk` tree's insertion and the shift power were not measured
  again on release30 (Symi-TSS integration gives release 1.0's).
- `make formal-bad` timed out at 300 s in 2 of 6 runs on the queued-write
  case under load; it is a manual check.
- The DRC deck runs on the 126 of 630 windows that sign-off samples.

Releases 1.0, 1.1, 2.0 and 2.1 are signed off; their changes, known misses
and figures are in Symi-TSS releases. Each is built with its own command from
its own commit (table above).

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
2928b71 with an empty HOME, on an otherwise idle machine.

| step | time |
|---|---|
| function checks on the RTL (beside the rest) | 399 s |
| SRAM clock enable proofs | 2 s |
| model tests | 16 s |
| placement to global placement (synthesis 210 s, floorplan 55 s, global placement 88 s) | 361 s |
| placed-design checks and spare check | 69 s |
| early sign-off (beside the checks) | 80 s |
| whole run | 457 s (7 min 37 s) |

All six steps passed, within the aim. The longest step is the function
checks, most of it the mutant runs; CI's placement, most of it the flow's own
Yosys synthesis of the full design, runs beside them. In CI the lock check
has no locked copy beside the clone and reads N/A; the release run compared
the lock (3 of 3 items passed).
