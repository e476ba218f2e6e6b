release30: the release run of release 3.0
=========================================

Release 3.0 is a respin from RTL that recovers power and area (Symi-TSS
specification, Release 3.0 power and area recovery), with the five mends of
the port faults (``runs/port_faults.rst``). Its layout is ``release30``. The
release run is ``make signoff THREADS=12 BACKEND_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone (/var/cache/tss-r30/release, with
the limits folder copied beside it), then ``signoff run signoff/tss.toml
--release`` on the same layout.

Result: ``signoff run signoff/tss.toml --record`` on release30 at commit
5cb9f87 ended in SIGNOFF PASS with 28 checks passed
(``runs/release30/signoff_record.txt``). Every own check passed
(``runs/release30/own_checks.txt``), ``make handoff`` passed
(``runs/release30/handoff.txt``), and ``make signoff`` exited 0. The
``--release`` run on the same layout ended in SIGNOFF PASS with 29 checks
passed (``runs/release30/signoff_release.txt``).

Runs
----

The run started at 08:36:48 UTC on 28 December at commit a9794ea and built
every layout stage (``runs/release30/stages.txt``): synthesis 203 s,
floorplan 127 s, placement 1,306 s, tree 660 s, routing 2,051 s, finish
118 s, ECO round 1 1,186 s, ECO round 2 1,241 s, views 210 s. Its sign-off
stage (1,541 s) failed on two items:

* ``crossings``: ``g_port[1].u_credit.rrdy_count[3]`` (``mac_clk``) into the
  first stage of the R_RDY count's Gray synchronizer had no crossing entry.
  Synthesis merges the top bit of the binary count with the Gray code's,
  which are equal, and keeps ``rrdy_count[3]`` on port 1 and ``rrdy_gray[3]``
  on port 0. Commit acd6c35 lists it with the Gray pointers.
* ``design``: ``bench/runs`` found thirteen runs, against the command's
  twelve. Commit 5cb9f87 returns the bench to twelve runs, with the
  regress steps at the start of the ``chunks`` run (``runs/port_faults.rst``).

Neither commit changes an input of a layout stage. The clone was
fast-forwarded to 5cb9f87 and ``make signoff`` run again at 16:36:30 UTC:
every layout stage was skipped, its inputs' content key equal to the one it
had passed with, and the sign-off (1,438 s), the own checks (336 s) and the
hand-off (110 s; its models and SDCs were up to date from the first run)
ran on the same layout.

Flow
----

Figures from the flow's logs of the first run (the flow's timing on its
own parasitics; sign-off's figures are below).

==============================================  ==========================
stage                                           figure
==============================================  ==========================
tree, before repair, SS setup / FF hold         -39.4 ps / -27.0 ps
tree, after repair, SS setup / FF hold          +39.7 ps / +9.5 ps
tree, skew-trim buffers, hold buffers           522; 709 (72.4 um2)
tree, cells to a slower Vt (100 ps setup room)  30,727
global route                                    0 overflow, 1,268,332 um
detailed route                                  0 violations, 26 min 28 s
routed, SS setup / FF hold                      -7.6 ps / -3.2 ps
ECO round 1, SS setup / FF hold                 +15.1 ps / +8.1 ps, 46 cells
ECO round 2, SS setup / FF hold                 +17.9 ps / +8.1 ps, 1 cell
ECO routing, antennas                           0 violations, 0 antenna violations
==============================================  ==========================

Figures
-------

Sign-off figures from ``build/signoff/tss/report.json`` of the run at
5cb9f87, own-check figures from ``runs/release30/own_checks.txt``. Release
2.1's are those of ``runs/release21.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release21 (release 2.1)
     - release30 (release 3.0)
   * - setup at SS, func and shift
     - +16.4 ps, +64.8 ps
     - +17.9 ps (``u_ctx_store.shared_data_xid[1]`` to
       ``entry_data[241]``), +197.9 ps (ring read path)
   * - hold at SS, TT and FF
     - +36.5, +21.8, +8.07 ps
     - +23.7, +16.5, +8.1 ps (scan links)
   * - ``core_clk`` insertion and skew at SS (own check)
     - 319 ps, 62 ps (14,773 sinks)
     - 337 ps, 55 ps (14,765 sinks, 12 of them SRAMs)
   * - ``core_clk`` insertion and skew at FF (own check)
     - 206 ps, 40 ps
     - 217 ps, 40 ps
   * - ``mac_clk`` insertion and skew at SS (own check)
     - 117 ps, 13 ps
     - 118 ps, 17 ps
   * - clock transition, worst tree pin at SS (own check)
     - 104.9 ps
     - 97.4 ps (``clkbuf_0_core_clk/A``)
   * - slew at SS (sign-off)
     - 0.3007 ns
     - 0.2988 ns
   * - hold buffers, SLVT share, utilization (own checks)
     - 7.24% (12,063), 9.4%, 54.13%
     - 0.48% (745, 75.6 um2), 4.6%, 53.72%
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 16,988 um2
     - 15,793 um2 (goal at most 16,140)
   * - power at TT on the workload (sign-off, an estimate)
     - 113.2 mW
     - 87.53 mW (goal at most 101.9)
   * - of which standard cells (own check)
     - 24.74 mW
     - 18.92 mW (bar 22.2): clock 6.84, flip-flops 6.55, logic 5.53 mW
   * - of which SRAMs (model and sign-off's 5 mW each)
     - 88.5 mW
     - 68.61 mW (8.61 mW model)
   * - leakage
     - 1.84 mW
     - 1.77 mW
   * - IR drop, worst rail
     - 1.66% (VSS)
     - 1.22% (8.56 mV, VSS), 1.05% VDD, both at context SRAM bank 5
   * - port skew, clock skew (sign-off clocks)
     -
     - 21.8 ps (``core_clk``, shift), 48 ps
   * - DRC markers in the judged rules, in the stock rules
     - 0, 52,440
     - 0, 51,718 (126 of 630 windows)
   * - coverage, lines and branches
     - 99.26%, 98.82%
     - 99.278%, 98.846%
   * - mutants, control mutants
     - 90%, 95%
     - 90% (27 of 30), 95% (19 of 20)
   * - scan chains (own scan shift check)
     - 24 chains, 15,671 flip-flops, 17 invert
     - 24 chains, 15,663 flip-flops, 11 invert, 0 SRAM accesses
   * - spares, farthest cell from a free spare of each type
     - 33.4 um
     - 23.8 um; ``mac_clk`` and ``ring_clk`` spare flip-flops within 7.9 and
       10.3 um of an ungated leaf net of their domain (bar 40 um)
   * - throughput (bench)
     - 1.000, 16.000
     - 1.000 decisions per core cycle, 16.000 bytes per ``mac_clk`` cycle

Release 3.0's worst hold at SS is the scan link from
``u_registers.port_registers[1].max_frame[4]`` to
``port_registers[0].max_frame[4]``, and at FF the scan link between two rows
of port 0's beat FIFO.

The levers, measured
--------------------

``make -j3 analysis ANALYSIS_LAYOUT=release30`` in the clone after the
sign-off (tables in ``runs/analysis_r30``, generated by
``scripts/analysis``), set against release 2.1's ``runs/analysis_r21``,
both at TT on the workload:

===========================================  ==================  ==================
group (``power_groups.tsv``)                 release21           release30
===========================================  ==================  ==================
clock tree buffers and inverters             8.65 mW             6.73 mW
clock gates (181 and 273)                    0.07 mW             0.11 mW
flip-flops                                   9.82 mW             6.55 mW
hold buffers                                 0.22 mW             0.05 mW
repair buffers                               2.49 mW             2.46 mW
other logic                                  3.34 mW             2.89 mW
standard cells                               24.74 mW            18.92 mW
SRAM model                                   28.50 mW            8.61 mW
===========================================  ==================  ==================

Hold buffers by class (``hold_classes.tsv``): scan inputs 11,321 (1,154.2
um2) to 215 (21.5 um2), functional inputs 545 (55.6 um2) to 431 (44.0 um2),
SRAM inputs 189 (19.3 um2) to 75 (7.7 um2). Cell area by class
(``cell_area.tsv``): hold buffers 1,229.9 to 75.6 um2, logic 8,525.1 to
8,284.9 um2, repair buffers 601.5 to 693.7 um2, clock buffers 616.4 to
701.1 um2 (the 522 skew-trim buffers among them), clock gates 47.5 to 71.6
um2.

What is left on release30, by the same tables' estimates
(``levers.tsv``): SRAM gates enabled on ``ce`` alone 4.5 mW of the SRAM
model; clock gates on 296 more flip-flop groups 3.1 to 5.8 mW; downsizing
and slower Vt under 0.1 mW each. None of these is in release 3.0.

Release bars
------------

``signoff run signoff/tss.toml -D layout=release30 -D
synth=build/flow/results/asap7/tss/base/1_2_yosys.v -j 12 --release --out
build/signoff/release`` ran on the same layout and commit after the record
run (``runs/release30/signoff_release.txt``).

SIGNOFF PASS with 29 checks passed: the 28 of the record run and
``record``, whose 18 items compare the run's figures with the rows that the
record run wrote to ``runs/signoff.csv``. ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge here (N/A, with
their reasons in the excerpt).

Layout digest and picture
-------------------------

``runs/release30/layout_digest.txt`` is the digest of release30's final
database (``scripts/own/layout_digest.py``, layout
``b9329616093f80d2``), for ``make base-identity IDENTITY_DB=...
IDENTITY_RECORD=runs/release30/layout_digest.txt`` against a later
metal-only ECO. ``runs/tss_final_release30.png`` is the final report's
placement view, halved (``make picture BACKEND_VARIANT=release30``).

Not run, or left open
---------------------

- The DRC deck ran on 126 of the die's 630 windows, as sign-off samples
  them; 51,718 markers in 16 stock rules are not judged.
- The ``ring_clk`` tree's insertion was not measured by the own clock-tree
  check, which covers ``core_clk`` and ``mac_clk``; sign-off's clocks check
  read its port skew (2.0 ps at SS).
- Shift power was not estimated again for release 3.0.
- Mutants 4, 18 and 28 and control mutant 106 survive; 106 frees a chunk a
  second time, which only an RTL assertion sees.
- The SRAM power is an estimate: the model's clock energy and sign-off's 5
  mW per macro.
