SRAM clock gates: every access comes with its enable
====================================================

From release 3.0 each ``sram_256x128`` clocks its macro through a ``clock_gate`` on its
``clock_enable`` input. An access in a cycle with the gate off is lost, and the macro then
holds its last read word, which the bench sees only in some cases. So the enable must be
high in every cycle in which ``ce`` is high. The payload banks take their registered
``bank_ce_q`` as both ``ce`` and enable. The context banks take ``bank_clock_enable``, which
is decoded from the requests without the grants: all banks during the reset sweep, the
picker's bank, the bank of every shared-lane request and the bank of the offered queued
write.

Two checks hold this. The wrapper asserts ``macro_ce |-> clock_enable`` (``access_enabled``)
in every bench run, and ``make formal`` proves the implication on ``context_store`` and
``payload_buffer`` as they are in ``rtl/``. The proof found no miss, and the RTL is unchanged.

The property
------------

In every cycle and for each of the eight context banks and four payload banks, ``ce`` at the
``sram_256x128`` port implies ``clock_enable`` at the same port. ``scan_en`` is left free, so
this is stronger than the wrapper's assertion, whose ``macro_ce`` is ``ce`` masked by
``test_enable``.

The harness is in ``formal/``:

=============================  ===========================================================
File                           Use
=============================  ===========================================================
``sram_enable.sby``            four tasks, the script and the engine
``sram_stub.sv``               stands in for ``sram_256x128``: free read data and the
                               check ``access_enabled``, from the step after the first
                               reset edge on
``reset_start.sv``             assumes ``rst_n`` low in the first step
``bind_context_store.sv``      binds ``reset_start`` to the module's own ``rst_n``
``bind_payload_buffer.sv``     the same for ``payload_buffer``
``icg_stub.sv``                stands in for ``ICGx1_ASAP7_75t_L`` with its clock passed
                               through (see below)
``bad/*.patch``                the bad enables of ``make formal-bad``
=============================  ===========================================================

Every other input of the module is free in every step, with no interface assumption. The
modules' own assertions (write queue overflow, two writes of one xid, skid overflow and the
like) are left out of the formal model, so that they constrain nothing. Registers without a
reset start from any value.

How it is proved
----------------

SBY 0.68 with Yosys 0.69 (``read_slang``), mode ``prove``, engine ``abc orpos; pdr``, timeout
300 s. The ``*_any_state`` tasks cut every flip-flop into a free value in every step and drop
the reset assumption, so they hold the implication to every register state, reachable or
not. ``make formal`` on commit 570c912, one thread:

=============================  ========  =======================================  =======
Task                           Result    pdr                                      Time
=============================  ========  =======================================  =======
``context_store``              PASS      converged at frame 2, 192 latches        1.1 s
``payload_buffer``             PASS      trivial (the output is constant 0)       0.4 s
``context_store_any_state``    PASS      converged, no latches                    0.8 s
``payload_buffer_any_state``   PASS      trivial                                  0.4 s
=============================  ========  =======================================  =======

The whole target takes 2.7 s. No helper invariant was needed, because the implication does
not depend on the state. In ``context_store`` each term of the bank's ``ce`` has its own term
in the enable: ``!sweep_done`` is in both, ``picker_grant`` needs ``pk_rd_valid``, a shared
grant needs its client's request, and ``drained`` needs ``drain_any``. In ``payload_buffer``
the two are one net, so the check folds to a constant before pdr starts. The any-state tasks
also mean that the wrapper's assertion cannot fire from the random starts of the gate-level
runs.

``make formal`` fails when a task does not end in ``DONE (PASS, rc=0)``: a failed proof, an
error, a missing tool (seen once with ``sby`` off the PATH: ``ERROR (rc 127)`` for each task)
and a time-out all fail it. The script counts the checks it keeps (8 and 4 ``access_enabled``
assertions, one assumption), so a run that loses them stops instead of passing empty.

Bad enables
-----------

Each patch of ``formal/bad/`` makes one enable miss an access:

* ``context_store_no_queued_write`` drops the offered queued write from the context banks'
  enable;
* ``context_store_sweep_register`` takes the sweep term from a reset-cleared register, which
  misses the first sweep cycle (the case of design review D2);
* ``payload_buffer_delayed_enable`` gives the payload banks their enable one cycle late.

``make formal-bad`` copies ``rtl/`` and ``formal/`` to ``build/formal/bad/``, applies one patch
to each copy and runs the same task there. Every one must end in FAIL. The bench runs were
``make sim`` in scratch copies of commit 347d125 with the same patches (Verilator 5.046,
``-j 2`` in the copy's ``mk/sim.mk``).

===================================  ============================  ==========================
Patch                                Proof (``make formal-bad``)   Bench (``make sim``)
===================================  ============================  ==========================
``context_store_no_queued_write``    FAIL at step 257, 33.5 s      12 of 12 runs fail
``context_store_sweep_register``     FAIL at step 1, 1.4 s         12 of 12 runs fail
``payload_buffer_delayed_enable``    FAIL at step 2, 0.7 s         12 of 12 runs fail
===================================  ============================  ==========================

Lines from ``make formal-bad`` on commit 570c912 (35.8 s in all)::

    formal-bad context_store_no_queued_write  context_store   FAIL     expected    33.5 s
      failed assertion context_store.\bank[1].ram.access_enabled at sram_stub.sv:25.7-25.52 step 257
    formal-bad context_store_sweep_register   context_store   FAIL     expected     1.4 s
      failed assertion context_store.\bank[0].ram.access_enabled at sram_stub.sv:25.7-25.52 step 1
      failed assertion context_store.\bank[1].ram.access_enabled at sram_stub.sv:25.7-25.52 step 1
      (banks 2 to 4 alike)
    formal-bad payload_buffer_delayed_enable  payload_buffer  FAIL     expected     0.7 s
      failed assertion payload_buffer.\g_bank[3].u_bank.access_enabled at sram_stub.sv:25.7-25.52 step 2

The missed queued write needs the sweep to end first, hence step 257. Its trace queues writes
during the sweep and drains one in the first cycle after it, with ``wr_ready`` still low.
The module's own check forbids writes during the sweep, so no client makes them, but the
missed term is the same one that the bench hits in normal traffic. The sweep-register trace
fails in the first cycle after the first reset edge, with ``rst_n`` still low, where the
sweep writes row 0 of every bank.

In the bench every run stops at the wrapper's assertion, and no run reaches ``BENCH PASS``.
The first line of each run is of this form (``workload``, seed 1, queued-write patch)::

    [1801000] %Error: sram_256x128.sv:41: Assertion failed in tss_tb.dut.u_ctx_store.bank[4].ram.access_enabled: sram_256x128: access with the clock gated off
    %Error: rtl/sram_256x128.sv:41: Verilog $stop

=========================  =================================  ===========================  =============================
Run                        no queued write                    sweep register               payload enable late
=========================  =================================  ===========================  =============================
``workload``, 1            1,801 ns, ``bank[4]``              1 ns, ``bank[0]``            1,926 ns, ``g_bank[0]``
``reset_each``, 2          968 ns, ``bank[1]``                1 ns, ``bank[0]``            1,107 ns, ``g_bank[0]``
``reset_min``, 3           1,814 ns, ``bank[1]``              1 ns, ``bank[0]``            1,983 ns, ``g_bank[0]``
``reset_sweep``, 4         40,884 ns, ``bank[1]``             1 ns, ``bank[0]``            41,003 ns, ``g_bank[0]``
``cut_frames``, 5          484 ns, ``bank[1]``                1 ns, ``bank[0]``            602 ns, ``g_bank[0]``
``credit_latency``, 6      1,473 ns, ``bank[1]``              1 ns, ``bank[0]``            1,596 ns, ``g_bank[0]``
``lists``, 7               1,812 ns, ``bank[1]``              1 ns, ``bank[0]``            1,924 ns, ``g_bank[0]``
``addresses``, 8           1,802 ns, ``bank[1]``              1 ns, ``bank[0]``            1,939 ns, ``g_bank[0]``
``axi_errors``, 9          1,470 ns, ``bank[1]``              1 ns, ``bank[0]``            1,588 ns, ``g_bank[0]``
``chunks``, 10             1,811 ns, ``bank[1]``              1 ns, ``bank[0]``            1,937 ns, ``g_bank[0]``
``random``, 11             7,982 ns, ``bank[1]``              2 ns, ``bank[0]``            8,218 ns, ``g_bank[0]``
``random``, 12             7,989 ns, ``bank[1]``              1 ns, ``bank[0]``            8,218 ns, ``g_bank[0]``
=========================  =================================  ===========================  =============================

The context banks are ``u_ctx_store.bank[N].ram`` and the payload banks
``u_payload.g_bank[N].u_bank``. With the sweep register the assertion fires at the first
``core_clk`` edge, where Verilator's start of zeros leaves ``sweep_done`` and the new
register both at 0. The same scratch copy without a patch passed all twelve runs
(``workload`` 1.05 s, ``FIGURE decisions_per_cycle 1.000``).

Two problems showed up on the way. The first harness removed the modules' own
assertions by module name, but ``read_slang`` elaborates the bound stand-ins into the same
module, so the bank checks went too: the proof passed with nothing in it, and so did the
sweep-register and delayed-enable copies. The script now removes checks by source file and
counts what is left. Then, with one ABC output per bank, pdr found the queued-write
counterexample once at 94 s and in another run timed out at 300 s at frame 257, with the
machine's load near 7. Joined into one output (``orpos``), it took 74, 52.5 and 33.5 s in
three runs.

What is not covered
-------------------

* The solver steps every flip-flop on one clock, so the clock gates inside ``payload_buffer``
  (skid entries, write data) pass their clock through. Those flops hold data only, which
  neither ``ce`` nor the enable reads.
* The macro and the kit's gate cell are not modelled. Whether the enable reaches the gate in
  time, and the gate's own behaviour, are for timing and the clock checks.
* The proof is on the RTL of these two modules, the only ones that hold an
  ``sram_256x128``. Their inputs are free, so it holds whatever the other units drive. The
  synthesized netlist is not proved here.
* The RTL holds no scan chain. A state loaded by a shift is covered only in the sense of the
  any-state tasks, which take every register state.
* ``make formal`` is not in ``scripts/ci.sh`` yet. At about 3 s it fits there. ``make
  formal-bad`` (35 to 55 s) is meant to run by hand after a change to the harness.
