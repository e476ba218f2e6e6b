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

![Placement of run flow_r2: six SRAMs in mirrored pairs along each long edge, logic in the band between and in the channels](runs/tss_place_r2.png)

*Run flow_r2, detailed placement, drawn by scripts/layout_picture.py with the grid's upper layers hidden.*

The specification is in doc/ (start at doc/index.rst), the run records in
runs/, the sign-off configuration in signoff/.

## Targets and results

Figures come from the runs named in the last column; runs/ holds their records.
The RTL changed after flow_r2 and backend_r3 (fixes listed in the commit log), so
the layout figures are of an earlier RTL than the bench figures, which are of the
landing commit. CI (`.ci/run` on a clean clone of an earlier commit of this
landing) took about 54 minutes, 44 of them in the flow through placement.

| target | limit | measured | run |
|---|---|---|---|
| decisions per core cycle (workload) | at least 1.0 | 1.000 | bench test=workload,seed=1 |
| payload bytes per mac_clk cycle | at least 16.0 | 16.000 | bench test=workload,seed=1 |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| RTL line / branch coverage | 90% / 90% | 98.9% / 98.4% | `signoff --only coverage` |
| mutants caught, all / control | 85% / 70% | 76.7% / 70.0% | `signoff --only mutants` |
| core_clk setup at SS, placed | WNS no worse than -62 ps | +17 ps | flow_r2 |
| mac_clk / ring_clk setup at SS, placed | met | +519 / +754 ps | flow_r2 |
| core_clk setup at SS after the clock tree | met | +1.9 ps (placement parasitics) | backend_r3 |
| hold at FF after the clock tree | met | -72.9 ps on SRAM write data | backend_r3 |
| insertion delay, core_clk | at most 350 ps | 442 ps at SS (SRAM clock pins) | backend_r3 |
| hold buffers | under 10% of cell area | 6.8% | backend_r3 |
| SLVT cells | at most 35% | 10.2% (placed) | flow_r2 |
| utilization at the floorplan | 54% | 56.0% (own check, after the scan swap) | flow_r2 |
| global route overflow | none | 0 | backend_r3 |
| cells | plan about 50,000 placed; limit 100,000 | 103,376 placed, 106,085 synthesized | flow_r2 |
| setup/hold/DRC/LVS/IR on the routed layout | sign-off | not yet run (routing unfinished) | backend_r3 |


## Closed and open

The design is **not signed off**. No full `signoff run` has been made on a
routed layout yet.

Closed:
- Specification (doc/plan.rst, doc/interface.rst), design review table with
  R1 to R13 and the second review's S1 to S6 (doc/design_review.rst),
  integration notes, Murphi models of the messages and of the context pipeline
  (doc/models.rst, `make model`), and the Python reference model with its tests.
- Full-size RTL of every unit, with FIFO_DEPTH 6 (runs/size.rst) and 24 scan
  chains. The self-checking bench passes all twelve runs on the RTL and prints
  both figures at their goals.
- Flow through placement on the designed floorplan, with scan flops, stitched
  chains, clock gates, the power grid and the constraints by mode; placed
  timing met at SS (flow_r2). CI runs the flow through placement with its
  checks and `signoff run --early` on the placed database.

Open (each with its figure in signoff/pending or below):
- Mutants: 76.7% of 30 caught against 85%. Most survivors change timing only or
  paths that the ports cannot show; they still need better tests.
- The block is about twice its planned size (runs/size.rst).
- Utilization at the floorplan is 56.0% against 54%, since the core was sized
  from the synthesized area before the scan swap.
- Clock tree: the SRAM clock pins arrive at 442 ps at SS, over the 350 ps cap,
  and hold at FF misses by 73 ps on SRAM write data (backend_r3). The skew
  schedule is empty, with its reason in doc/skew_schedule.rst.
- Detailed routing, GDS, the full sign-off run, the hand-off views and the
  own checks on the final layout. Detailed routing of backend_r3 was stopped at
  5,065 markers, all on port nets at the M4 and M5 pins on the die edges, so the
  pin shapes in flow/scripts/pins.tcl must change before the next pass
  (runs/backend_r3.rst). `make signoff` has not yet been run end to end.
- Bench weaknesses found by probes and kept as known faults: the decision-rate
  figure has 3 lost start-up slots in its window (other seeds print 0.997 to
  0.999); extra seeds outside the twelve runs show a stall with 31 AXI reads
  outstanding (random, seed 26) and a host read error completion with no error
  response (reset_min, seed 23; reset_each, seed 25).
- The RTL is not frozen.


## Tools

The project needs the installed `signoff` command (the project's sign-off:
`signoff run signoff/tss.toml`), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD/OpenSTA, KLayout, Python 3.11, and rumur for the Murphi models
(`make model`, outside CI).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (lock, design and bench through `signoff`, the reference model's tests, synthesis to placement with the floorplan, scan and constraint checks, and `signoff run --early` on the placed database) |
| `make sim` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models (installs nothing; needs rumur) |
| `make model-test` | the Python reference model's tests |
| `make synth`, `make place`, `make flow-check` | the flow through placement |
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing, GDS and the hand-off views |
| `make own-checks` | the project's own checks (scan shift, four-state reset, clock tree figures, hold buffers, Vt mix, utilization, clock slew) |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` and the own checks |

`build/` holds every result; it is rebuilt from committed files.
