Release 2.1 testbench: the host read error flag
===============================================

Release 2.1 adds ``status`` bit 3 ``host_error`` (Symi-TSS interface, Register map). The
frozen 2.0 sources stay as they are, and three patches in ``eco/`` make the change in the copy
that ``make eco-src`` writes to ``build/eco/src``:

=================================  ==========================================================
Patch                              Change
=================================  ==========================================================
``01_host_error_rtl.patch``        ``register_file``: one flip-flop, set on the registered
                                   completion event with status 3 (the event on which
                                   ``errors`` counts), held until the core reset, read as
                                   ``status`` bit 3
``02_host_error_model.patch``      reference model: the bit in the register file, set when a
                                   status 3 completion is taken, and two unit tests
``03_host_error_bench.patch``      testbench step ``host_error`` (``tb/tss_tb_host_error.svh``)
=================================  ==========================================================

A write to ``status`` is never accepted. The register file answers a refused write with the
read value of its address, so a write to 0x01 carries bit 3 as a read does, and we changed
nothing on the write path.

The step
--------

The sign-off design check allows twelve bench runs and release 2.0 has twelve, so
``host_error`` runs at the end of ``reset_each`` (seed 2), which is about single resets in
mid-traffic too. The copy's design file, which ``scripts/eco/design_json.py`` writes, keeps the
twelve runs of design.json with their seeds. The step counts the completions taken at the
port by status, and reads ``status`` over the ring after each part:

#. a core reset in mid-traffic, with a read in the first ring cycle after it: 0;
#. a status 1 refusal (live OX_ID), a status 2 refusal (weight 0) and link resets (status 4,
   a mac reset with every credit's frame unreturned, read in its first ring cycle): 0;
#. an AXI SLVERR with ``cpl_ready`` held low: 0 while the status 3 completion waits at the
   port, 1 once it has been taken, and both ports' counters checked after it;
#. later completions of status 0, 1 and 2: 1;
#. a mac reset, a ring reset and an AXI reset, each alone in mid-traffic, each with a read in
   the first ring cycle after it ends (for the ring reset, the header at the edge that ends
   it): 1, and 1 again once their exchanges have completed;
#. a core reset in mid-traffic, read in its first ring cycle: 0;
#. an AXI reset with the flag clear and three reads outstanding: the first read after it
   must show 0 if no status 3 completion has been taken yet, and 1 if one was taken a ring
   cycle before its header; once the exchanges have completed, 1, and the step checks that
   status 3 completions came.

Each part that expects a completion status checks that one was taken. ``reset_each`` now
runs 73,817 core cycles instead of 43,985, and the other eleven runs end with the same
``FIGURE cycles`` as on release 2.0.

Results
-------

``make eco-sim`` (the copy) and ``make eco-sim ECO_SIM_RTL=rtl`` (the patched bench on the 2.0
RTL), four threads:

=======================  ===================================  ==============  =========
Run                      2.0 RTL                              Patched copy    Run time
=======================  ===================================  ==============  =========
``reset_each``, 2        BENCH FAIL (9 errors), all in        BENCH PASS      1.7 s
                         ``host_error``
eleven other runs        BENCH PASS                           BENCH PASS      19.7 s
=======================  ===================================  ==============  =========

The copy's ``reset_each`` log::

    step host_error at 54960.716 ns
    host_error: completions with status 0 to 4 taken in the step: 23, 2, 2, 5, 11
    FIGURE cycles 73817
    BENCH PASS

The 2.0 RTL reads bit 3 as 0 throughout, so the step fails at the first read that expects
1 and at every one after it::

    step host_error at 54960.716 ns
    BENCH ERROR at 67880.048 ns: status read after the host read error completion was taken: ring status 1, value 0x0007, host_error 1 expected
    BENCH ERROR at 76040.048 ns: status read after later completions: ring status 1, value 0x0007, host_error 1 expected
    BENCH ERROR at 78600.048 ns: status read in the first ring cycle after a mac reset: ring status 1, value 0x0007, host_error 1 expected
    BENCH ERROR at 79990.048 ns: status read with its header at the edge that ends a ring reset: ring status 1, value 0x0007, host_error 1 expected
    BENCH ERROR at 82840.048 ns: status read in the first ring cycle after an AXI reset: ring status 1, value 0x0007, host_error 1 expected
    BENCH ERROR at 88280.048 ns: status read in the first ring cycle after an AXI reset, a read error taken: ring status 1, value 0x0007, host_error 1 expected
    BENCH FAIL (9 errors)

``reset_each`` on the copy also passed with seeds 3 to 17, run by hand from a build of the
step before its counter check was added.
``make eco-model-test`` passes its 37 tests (35 of release 2.0 and the two new ones, 19 s).
``make patch-synth`` synthesizes the copy in variant ``patched`` to 107,263 cells against
release 2.0's 107,548, with ``u_registers.host_error`` as a ``DFFHQNx1``.

Checks seen to fail
-------------------

Each fault was built once in a scratch copy of the patched sources, and the bench faults
were run with ``reset_each``, seed 2.

======================================================  ==========================================================
Fault                                                   First message
======================================================  ==========================================================
2.0 RTL (no flag)                                       status read after the host read error completion was
                                                        taken: value 0x0007, host_error 1 expected
flag set by any status other than 0                     status read in the first ring cycle after a mac reset,
                                                        flag clear: value 0x000f, host_error 0 expected
flag not held (``D`` = the set term alone)              status read after the host read error completion was
                                                        taken: value 0x0007, host_error 1 expected
completion event without ``cpl_ready`` in ``tss``       status read with a host read error completion held by
(set while the completion is only offered)              cpl_ready: value 0x000f, host_error 0 expected
model: flag set by any status other than 0              ``test_host_error_bit`` and ``test_host_error_over_resets``
                                                        fail
model: flag kept over the core reset                    both fail
model: flag set when the completion is queued           ``test_host_error_over_resets`` fails (1 != 0 with the
                                                        completion held)
======================================================  ==========================================================

The last bench fault also miscounts ``errors`` and ``completions`` while a completion waits
at the port. ``credit_latency`` sees that (``ring read of port 0 errors (0x19): 0x081b,
expected 0x000e``), but ``reset_each`` did not, because a core reset clears the counters after
each of its stretches with ``cpl_ready`` held low. The step now checks the counters after its
held completion, and that check fails on the fault as well (``ring read of port 0 errors
(0x19): 0x0092, expected 0x0004``).

Coverage and mutants
--------------------

``signoff run signoff/tss21.toml --only coverage,mutants --out build/signoff/func21 -j 4``
on the copy (12 min):

::

    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 737 s

======================  ===================================  ===============================
Figure                  Release 2.0 (runs/mutants_r20.rst)   Release 2.1 copy
======================  ===================================  ===============================
lines                   99.261%                              99.263% (1,616 of 1,628)
branches                98.813%                              98.817% (752 of 761)
mutants, whole draw     27 of 30 (90.0%)                     27 of 30 (90.0%)
mutants, control        19 of 20 (95%)                       19 of 20 (95%)
survivors               3, 18, 27; 106                       3, 18, 27; 106
======================  ===================================  ===============================

The survivors are release 2.0's, with the same places and changes, so no new test was
needed. Mutants 10, 20 and 21 were set aside by the tool's rule as before, and one control
mutant was proved equivalent and redrawn. The draw takes no mutant from the new flag, so the
faults above are what shows that the bench sees it. The flag's branch and its line are
covered.

CI
--

``scripts/ci.sh`` now writes the patched copy and its design file once (step ``eco-copy``,
``make eco-design``) and then runs the function checks on ``signoff/tss21.toml`` beside the
copy's model tests (``make eco-model-test``). The flow part places the unchanged 2.0 base as
before. The function part was run once by hand with four threads instead of CI's six, and the
flow part was not run:

=================================================================  ========  ==============
Step                                                               Result    Time
=================================================================  ========  ==============
``eco-copy``                                                       pass      about 1 s
``function`` (``--only lock,design,bench,coverage,mutants -j 4``)   pass      754 s
``model-test`` (37 tests)                                          pass      18 s
=================================================================  ========  ==============

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        17 of 17 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 750 s

``lock`` had nothing to compare in this worktree, which has no ``shared/lock`` beside it. The
bench's ``rtl_simulation_s`` was 27.7 s against the 40 s limit. The longer ``reset_each``
(73,817 cycles instead of 43,985) adds about a second to each pass over the twelve runs. We
did not run release 2.0's function step with four threads on this machine, so the change in
CI's time is not measured; the next ``.ci/run`` gives it.
