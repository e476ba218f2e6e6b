Clock gates on flip-flop groups
===============================

Release 3.0 must bring the standard cells to at most 22.2 mW at TT on the workload, from
24.74 mW on release 2.1 (Symi-TSS specification, Release 3.0, Targets). The analysis of
release 2.1 (runs/analysis_r21.rst, Clock gating by unit) found 8,189 of the 15,670
flip-flops on ungated leaves, each taking about 2.04 fJ of clock energy per cycle with its
share of the leaf driver, and only gates on the registers that hold most cycles can give
the 2.6 mW that the bar needs. This record covers the 82 gates that we added for that. Every
gate sits behind ``clock_gate`` with ``scan_en`` as its test enable, as in
``payload_buffer`` and ``chunk_table``, and opens on the register's load condition or on an
earlier superset of it.

With the enable duties of the workload run the gates are expected to save 5.0 mW, about
twice what the bar needs. All twelve bench runs give the same output as before, the
function part of sign-off passes, and on a full placement every new enable has at least
318 ps of setup slack at SS.

How a register is gated
-----------------------

Only registers that hold their value when not loaded are gated, and each keeps its
behaviour exactly. Where the gate's enable is exactly the load condition, the flops take
their data unconditionally on the gated clock and synthesis drops the hold mux. Where the
exact condition comes too late for a gate, the enable is an earlier superset and the flops
keep their own load condition on the gated clock (the write queue, the completion queue,
the chunk fill slots and the walkers' pending error). No gated register has a reset, and
the walker's registers, which load only outside reset, have ``rst_n`` in their enable.

Enable duty is the share of ``core_clk`` cycles with the gate open in the run
``test=workload,seed=1`` (49,574 cycles). It is counted by a counter that
``scripts/analysis/gate_activity.sh`` binds into ``clock_gate`` for a build of the bench
outside ``tb/``. On the RTL of 418ed1b the counter gives all 193 existing gates the enable
probability of release 2.1's sign-off activity to four decimals. The expected saving of a
gate is flops x 2.04 fJ x (1 - duty) x 800 MHz, less the gate's own 0.425 + 1.287 x duty
fJ per cycle (runs/analysis_r21.rst). Flops are counted on each gate's clock net in the
placed database.

Tables and commands
-------------------

The tables in ``runs/flop_clock_gates/`` were made with these commands, the slack tables
from one OpenROAD session each with the flow's environment (as ``make flow-report`` runs
``report_place.tcl``)::

    RTL_COMMIT=418ed1b THREADS=4 scripts/analysis/gate_activity.sh \
        runs/flop_clock_gates/activity_workload_418ed1b.tsv
    THREADS=4 scripts/analysis/gate_activity.sh runs/flop_clock_gates/activity_workload.tsv
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
        FLOW_VARIANT=base NUM_CORES=1 run RUN_SCRIPT=$PWD/scripts/analysis/gate_enable_slack.tcl \
        TSS_CHECK_DB=$PWD/build/flow/results/asap7/tss/base/3_place.odb \
        TSS_GATE_SLACK=$PWD/runs/flop_clock_gates/enable_slack_place.tsv
    scripts/analysis/gate_saving.py runs/flop_clock_gates/activity_workload_418ed1b.tsv \
        runs/flop_clock_gates/activity_workload.tsv runs/flop_clock_gates/enable_slack_place.tsv \
        runs/flop_clock_gates/saving.tsv

The CI table (``enable_slack_ci.tsv``) comes from the same session on
``ci/3_3_place_gp.odb``. The activity script stops when the run does not end in BENCH
PASS (seen with ``+test=no_such_test``), and the saving script stops on a gate that has no
slack row (seen with the slack table of the placement without the gates).

Gates
-----

Per gate figures are in ``runs/flop_clock_gates/saving.tsv``, and the enable slack is the
worst over the group on the full placement described under Timing.

==========================================  =====  =====  ===============  ========  ============
gates                                       gates  flops  duty             saving    enable slack
==========================================  =====  =====  ===============  ========  ============
``u_ctx_store.g_entry[0..7]``                   8  1,176  0 to 0.141       1.832 mW  318.5 ps
``u_cpl_queue.u_entry_gate``                    1    392  0.017            0.628 mW  771.3 ps
``u_intake.u_command_gate``                     1    128  0.009            0.207 mW  475.0 ps
``g_port[N].u_issue.decision_gate``             2    128  0.225            0.161 mW  747.6 ps
``g_port[N].u_issue.job[0..3]``                 8    272  0.056            0.416 mW  866.1 ps
``u_chunk_table.g_chunk[0..31]``               32    128  0.010 to 0.026   0.194 mW  425.6 ps
walker ``u_ctx_gate``                           2    210  0.039            0.329 mW  504.7 ps
walker staging gates                           18    544  0.022 to 0.061   0.849 mW  391.9 ps
walker ``u_last_dec_gate``                      2     64  0.225            0.080 mW  741.8 ps
walker error gates                              4    128  0                0.208 mW  652.8 ps
``u_ctx_update.g_left[0..3]``                   4     76  0                0.123 mW  817.1 ps
all new gates                                  82  3,246                   5.025 mW  318.5 ps
==========================================  =====  =====  ===============  ========  ============

The write queue gates hold each entry's xid, bank and data, the completion queue gate all
eight entries, and the chunk table gates each chunk's fill slot. The walker's staging
gates follow its states: ``u_check_gate`` (quantum, visit cap and exchange end),
``u_tail_hit_gate``, ``u_sum_gate`` (visit bytes and tail end), ``u_visit_gate``,
``u_start_gate``, ``u_target_gate``, ``u_block_gate`` (block position, bytes left and low
address), ``u_length_gate`` (length and high address) and ``u_burst_gate`` (burst length
and chunk end). The error gates are ``u_pending_error_gate`` and ``u_sent_error_gate``.

Synthesis now keeps 22 more flops than before. The walkers' ``last_dec_xid_q`` (11 bits
each) used to be merged with frame issue's identical ``decision.xid``, which the two gates
now clock apart. Counted as flops that were not there before, they take about 0.04 mW off
the total, so we expect 4.99 mW.

Enable sources
--------------

=========================  =================================================================
gates                      enable and its source
=========================  =================================================================
write queue entries        a picker write (its registered ``write_valid``) aimed at the entry,
                           by the xid compare with the queued xids or the free-entry pick, or
                           an update lane read return (``shared_data_valid`` with the client
                           register) aimed at it. The update lane's own write valid depends
                           on the read data, so it stays on the flops. An assertion holds it
                           inside the enable
completion queue           ``head_valid`` or either push valid (intake's phase decode,
                           context update's register). ``cpl_ready`` stays on the flops
intake descriptor          phase idle, ``cmd_valid`` and ``ready_q``, where ``cmd_valid`` is
                           the port at its 500 ps input delay
decision record            the picker's registered ``dec_valid``
job queue entries          ``decision_valid`` and the ``job_tail`` decode
chunk fill slots           ``alloc_open`` (a walker in its request state with a chunk picked,
                           and the AR register free) or ``beat_here`` (the read master's beat
                           registers). ``alloc_open`` is a superset of the allocation without
                           the walkers' abort and the AR turn, and an assertion holds it
walker context             the walk state with the picker's held xids and valid bits, or
                           ``ws_rd_data_valid``
walker staging             the walk state, the abort (release registers against ``xid_q``),
                           the captured context's state, port and error bits, the
                           ``start_q >= target_q`` compare, and the AR grant for the two
                           registers that a request reloads
walker last decision       the picker's ``dec_valid``
walker errors              any sampled ``held_error_q`` (pending, a superset), or
                           ``pending_error_q`` with the decision's last flag (sent)
left-head entries          the picker's ``left_valid`` with the free-entry pick
=========================  =================================================================

None of these is on the decide path, the credit loop or the context read-and-decide path.
The worst paths to the new enables start at the intake descriptor's xid bits and the
picker's ``wr_xid`` (write queue), the walkers' ``alloc_xid`` and ``start_q`` (staging), the
read master's ``beat_id`` (fill slots) and ``cmd_valid``.

A first version opened the fill slot gates on the allocation itself. On CI's placement that
path (walker abort, AR turn, chunk ID compare) left chunk 6's gate with 38.9 ps, so the
gates now take ``alloc_open``.

Timing
------

``scripts/analysis/gate_enable_slack.tcl`` reads a placed database the way
``flow/scripts/report_place.tcl`` does (``tss.sdc``, ``estimate_parasitics -placement``,
ideal clocks) and writes every gate's enable slack at SS with its startpoint, its flops,
and the design's worst slacks. Because the clocks are still ideal and a gate's clock is
early by its own delay, we hold a new enable to 100 ps of slack.

Full placement (``make synth floorplan place FLOW_VARIANT=base THREADS=4``, with
timing-driven global placement and repair) is compared with the same kind of run of
418ed1b's RTL without the gates, made with the same command in another build folder:

==========================================  ============================  ============================
figure at SS                                without the gates (418ed1b)   with the gates
==========================================  ============================  ============================
worst setup, ``core_clk``                   +25.6 ps (completion queue)   +10.4 ps (context bank 1
                                                                          ``addr_in``)
``core_clk`` endpoints under 50 / 100 ps    49 / 490                      18 / 37
``core_clk`` endpoints under 150 / 200 ps   1,346 / 2,828                 679 / 2,134
context read and decide                     +201.9 ps                     +172.1 ps
credit loop                                 +170.3 ps                     +148.9 ps
into the SRAMs                              +91.4 ps (``ce_in``)          +10.4 ps (``addr_in``)
worst new enable                                                          +318.5 ps
worst existing enable                       +86.0 ps                      +175.7 ps
worst hold at FF (no hold repair yet)       +2.9 ps                       +2.2 ps
placed cells (``make flow-report``)         105,382                       103,622
cell area (``make flow-report``)            15,010 um2                    14,897 um2
==========================================  ============================  ============================

The worst slack fell by 15 ps, to a path from the picker's ``next_xid`` to context bank 1's
address that runs through no new gate or gated flop. The rest of the distribution moved the
other way (37 endpoints under 100 ps against 490). We read this as placement spread on the
SRAM address paths rather than a cost of the gates, but it was not separated further, and
the tree, repair and routing stages must show it. Note that two existing chunk table
gates (``u_length_gate`` of chunks 25 and 26, enable ``alloc || cut``) had only 86.0 and
89.9 ps without the new gates, under the 100 ps we hold the new enables to.

CI's placement (``make flow-ci-place THREADS=4``, no timing-driven mode and no repair)
gives worst setup -374.5 ps with the gates against -316.2 ps for 418ed1b's RTL placed here
the same way in a scratch variant with CI's settings, and -86.7 ns of TNS over 1,080 endpoints against -61.8 ns
over 1,140. There the new enables are at 50.0 ps at worst (walker 0's tail hit gate, from
the core reset synchronizer, whose net that placement leaves unbuffered), one gate under
100 ps, while 35 of the 193 existing enables are under 100 ps and the worst is -183.0 ps.
``make flow-check THREADS=1`` on that database passes, the spare check included.

Synthesis gives 104,035 cells and 30,035.7 um2 with the macros, against 106,397 cells and
30,225.2 um2 without the gates. The last three rows of the table come from
``flow/scripts/report_place.tcl`` on the same two databases.

Function checks
---------------

``make sim`` passes all twelve runs, with the Verilator build at ``-j 4``, and every line of
every run's log is the same as on 418ed1b apart from Verilator's timing lines. The
workload still prints 1.000 decisions and 16.000 payload bytes per cycle over 49,573
cycles.

``signoff run signoff/tss.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/gates2`` at 266ae6d:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        17 of 17 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 611 s

Coverage is 99.27% of lines and 98.83% of branches. Mutants are caught at 26 of 30 (86.7%)
over all modules and 19 of 20 (95%) in control logic, with 10, 20 and 21 set aside by the
tool's rule. The draw changed with the edited text, so release 2.1's survivors carry new
numbers: its 3 is now 4 (``payload_buffer.sv:48``), 18 stays 18 (``axi_read_master.sv:169``),
27 is now 28 (``chunk_table.sv:273``) and control 106 is now 105 (``chunk_table.sv:217``).

One survivor is new. Mutant 3 holds ``u_ctx_update.g_left[3].close_q`` at 0. The fourth
left-head entry is filled only in ``reset_min``, twice, and both times by a head with no
sequence open, so its close flag is 0 anyway (seen with a probe bound into
``context_update`` in a scratch build). The register and the gap in the bench were there
before, and the draw moved onto it because ``context_update`` changed. The bench is locked, so
no test was added.

``make formal`` passes its four tasks. In ``make formal-bad`` the bad write queue enable
(``context_store_no_queued_write``) must fail the proof, and it does at step 257 when the
search ends, but its time varies from run to run: 54, 73, 89 and 166 s, and twice it ran
into the 300 s timeout. On 418ed1b's RTL the same case took 35, 37, 50 and 217 s. The ICG
stand-in of the proof passes the clock through, which stays exact for the write queue
because its entries keep their load condition.

Registers left ungated
----------------------

====================================================  ======================================================
register (flops)                                      reason
====================================================  ======================================================
picker ``held_ctx`` (332 and 52 per port)             recomputed every cycle from the decision, the ops and
                                                      insertion, with no hold branch. A gate would take its
                                                      enable from ``send`` and ``move`` on the decide path,
                                                      and a superset from registers (the slot, ``op_valid``,
                                                      ``ins_valid``) is high in at least half the cycles
picker ``wr_data`` (124 per port)                     loaded every cycle, following the tail
picker ``dec_frame`` (64 per port)                    loaded on ``send``, the decision itself
context store ``walker_data`` (114)                   loaded every cycle
frame issue lookup stage (``m_words`` and others)     loaded on ``advance``, high in most cycles, with the
                                                      payload grant of the same cycle
MAC side ``mac_data`` (128 per port, ``mac_clk``)     at least 0.31 of cycles change, so at most 0.075 mW
                                                      per port (runs/analysis_r21.rst), not a clear saving
chunk table ``state_q`` and flags                     synchronous reset and next-state logic in every state
AXI read master ``axi_araddr`` (35)                   loaded through the AR turn and the walkers' abort, the
                                                      path that the fill slot gates had to leave
synchronizers and reset synchronizers                 left as they are
====================================================  ======================================================

Not run
-------

* No sign-off power run was made with the gates, so the 5.0 mW is an estimate from the
  workload's enable duties and release 2.1's energy per flop and per gate. The power of
  the enable logic and of the tree branch in front of each gate is not counted, and the
  drop in data-path power from the removed hold muxes is not counted either.
* The clock tree, repair after it, routing and the sign-off timing were not run. The gates
  add a level to the tree in front of 3,246 flops, so insertion delay (350 ps cap), skew,
  hold at FF and the enables' slack with real clock arrivals are open, as is the spare
  check's reach to ungated leaves after the tree.
* Gate-level simulation, equivalence, the own scan shift check and the shift-mode timing of
  the new gates were not run. CI's chain checks on CI's placement pass.
* No formal equivalence between the old and new RTL was run. Behaviour rests on the reasoning
  above, the unchanged bench logs, coverage and mutants.
