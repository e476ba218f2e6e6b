Five faults at the ports: the regress steps, the mends and their checks
=======================================================================

Five faults of the RTL of commit 48b27af were shown with legal input at the ports of
``tss``. Three of them lose data or hang a port. The locked testbench calls
``test_regress`` first in the run ``chunks`` and alone in ``+test=regress``. Its steps are
in ``tb/tss_tb_regress.svh``, one for each fault, with ``+regress_step=N`` to run one step
alone. Each step starts from a core, MAC and AXI reset, so it behaves the same alone as in
the whole run.

=====  ==================  ===================================================================
Step   Name                Stimulus and check
=====  ==================  ===================================================================
1      ``xid_reuse``       A: 64 KB exchange with the MAC holding its data, ``mac_rst_n``, the
                           OX_ID reused in the cycle after the status 4 completion is taken
                           (same or other high bits, either port, 1 to 12,000 bytes, random
                           64-byte host offsets). B: R_RDY one cycle after each descriptor is
                           taken, the old exchange ending with status 0 (4 KB, 12 KB) or 3.
                           The new exchange must carry its own host bytes, read over AXI,
                           and complete with status 0.
2      ``limit_raise``     A: port 1 with ``initial_credit`` 1, six exchanges staged in
                           three chunks each, then ``max_frame`` 2,048, ``seq_frame_limit``
                           4 or ``quantum_unit`` 1,024 written: every exchange must complete.
                           B: a visit suspended with less deficit than one frame, then
                           ``max_frame`` raised (64 to 2,048 on port 0, to 1,024 on port 1):
                           the frame at RO 1,600 must be the old or new size and last of its
                           sequence, then the rest of the exchange and status 0.
3      ``error_release``   The OX_ID of a finished 4 KB exchange reused on the same port
                           for an exchange whose first read answers an error, on port 0,
                           port 1 and after a core reset: status 3, then a 64 KB exchange
                           must get 16 AXI reads.
4      ``ar_turn``         ``axi_arready`` held low while both walkers queue reads (port 0 or
                           1 first, the second 0 to 600 ns later), then high one cycle in
                           50: 28 ARs must alternate from the first port.
5      ``ring_cut``        A read or write packet cut by a new header at each word 1 to 9:
                           the new packet must answer status 1 with the register's value.
=====  ==================  ===================================================================

Before and after
----------------

Each step was run on the RTL of 48b27af, on each mend branch alone, and on the merged RTL
(commit a9794ea), at seeds 13 to 17 for the whole run.

=====  ===============================================================  =====================
Step   48b27af                                                          a9794ea
=====  ===============================================================  =====================
1      frame_issue assertion "beat found in no chunk or in several";    pass
       with ``+verilator+noassert``, "first frame at the MAC port
       with no AXI read of its host block" and wrong payload bytes
       (23 errors). Reuse on the other port passed (cases A2, A4, B4).
2      A1 hangs: "no frame, beat, AXI read or completion for 20000      pass
       ns" after the write. B1 and B2 stop with 1,600 bytes sent and
       no frame at RO 1,600. A2 and A3 pass (see below).
3      "a 65,536-byte exchange got 8 AXI reads ... expected 16", in     pass
       all three cases
4      AR orders ``0010101...`` and ``1101010...`` (two of six cases    pass
       alternated by chance)
5      status 2 and data 0 at a cut at word 3, every other word         pass
       correct
=====  ===============================================================  =====================

On the branches: the completion and release mends pass steps 1 and 3 and fail 2, 4 and 5;
the staging mends pass step 2 alone; the AR and ring mends pass steps 4 and 5.

Causes and mends
----------------

**OX_ID reuse.** A completion, and with it the reuse of the OX_ID, did not wait for frame
issue to read or drop the payload of the exchange's decided frames, so a new exchange of
that OX_ID was staged from, and found, the old exchange's chunks. After ``mac_rst_n`` the
close queue retired every entry at once. Now ``frame_issue`` pulses ``frame_read`` when a
frame's last beat leaves its read pipeline, read or dropped, and ``credit_return`` retires
its head entry only once such a read is counted (``frames_read``). Every completion with
status 0, 3 or 4 therefore comes after the last lookup and free of the exchange's chunks,
and after ``mac_rst_n`` a port is enabled again only once its lost frames' payload is
dropped.

**Error release.** ``prefetch_walker`` kept ``last_dec_xid_q`` and ``last_dec_end_q`` with
no reset and no valid bit and compared the OX_ID alone. A decision of the same slot is made
at the edge that ends it and the walker samples the register RO a cycle later, and a
register copy with the error bit does not decide, so the sampled RO already covers every
decided frame. The registers were taken out, and the release starts at the register's RO.
An assertion checks that no error release meets a decision of its xid. It was seen to fire
on a picker changed to let an errored head decide. An instrumented run of the twelve
earlier bench runs on 48b27af never found the last-decision end above the sampled RO. The
chunk table now also drops a read-error report of the xid that waits in its output
register, so that a late report cannot mark a new exchange of the same OX_ID.

**Staging after a limit write.** A raise of ``max_frame`` made each head's next frame need
more bytes than its staged chunks held, so every head passed and the walker stopped with
16 chunks held. Formula V staged at most 16 x deficit bytes for an exchange in visit, never
the whole frame that the ``max_frame`` rule asks for. Raising ``quantum_unit`` or
``seq_frame_limit`` left the same hang with one-chunk visits of 384-byte frames (reproduced
on 48b27af and the old model). V is now at least one frame, and every accepted write of the
three limits restarts the port's staging: decisions stop, every chunk of the port is
released once frame issue has read the frames decided before the write, and the walker
starts a new lap from each exchange's RO. The reference model had left out the
``seq_frame_limit`` cap of V, so case A could not happen there. Its four new tests hang on
the old model.

**AR turn.** ``ar_turn_q`` toggled only on a load in which both walkers requested. It now
passes to the other port after every load.

**Ring cut at word 3.** The abandoned access launched at word 2 held the new packet's
request until the old four-phase handshake was back to idle at the new packet's word 5,
and the answer came through the synchronizer at word 8, one cycle after data and status
were chosen. Word 8 now also takes an answer that arrives in that cycle. The specification's
ring budget was rewritten with the six-cycle handshake.

Checks run
----------

On commit a9794ea, ``make sim`` ran the twelve earlier runs and ``test=regress,seed=13``
as a run of its own: each passed, ``regress`` in 5.06 s and 299,324 cycles, the workload
at 1.000 decisions per cycle and 16.000 bytes per ``mac_clk`` cycle. ``make model-test``:
45 tests pass. ``make formal``: four tasks pass. ``signoff run signoff/tss.toml --only
bench,coverage,mutants`` (``build/signoff/func``): bench 18 of 18 items, coverage 99.278%
of lines and 98.846% of branches, mutants 90% (27 of 30) and control 85% (17 of 20, one
more proved equivalent). Survivors 4, 18 and 28 stand as before. The control survivors
104 (a staging restart that leaves ``g_chunk[13]``) and 110 (every release of walker 0
dropping a waiting read-error report) sat in the mended logic, and 106 (``trunc &&
!release_error`` stuck at 1 on ``g_chunk[30]``) is release 2.1's control survivor under
a new number.

Two cases were then added to the regress steps. Every case A of step 2 had run on port 1,
and chunk 13 is a port-0 chunk, so case A4 runs on port 0 with all 16 of its chunks held
at the write, and each case A now requires that the walker stage exactly 16 chunks again
while the credit is 0. With mutant 104 only 15 are staged, and the chunk left over is
found twice later (a wrong payload byte at RO 0). No case had held a read-error report in
the output register while its exchange ended a visit, so cases 4 and 5 of step 3 fill
the completion queue with refusals under ``cpl_ready`` low, let a visit read one block past
its frame, answer that block's first beat with SLVERR once, and require status 3. With
mutant 110 the exchange completes with status 0. Mutant 106 frees a chunk a second time
two cycles after its read, which nothing at the ports can see. The RTL assertion "freed
twice or never allocated" fires on it in four runs, but the mutant check runs without
assertions. On the RTL of 48b27af every step still fails, and the new restage check also
fails cases A2 and A3 there ("staged 0 chunks after the staging restart"). Cases 4 and 5
of step 3 pass on 48b27af, since that RTL never dropped a waiting report.

The locked testbench then moved the steps into the ``chunks`` run, which calls
``test_regress`` before ``test_chunks``, ``test_ar_turns`` and ``test_walker_pause``;
``+test=regress`` still runs the steps alone. The bench keeps to its twelve runs
(design.json and ``make sim``). On the commit that made this change, ``make sim``: 12 runs
pass, ``chunks`` (seed 10) in 6.58 s and 388,536 cycles. ``signoff run signoff/tss.toml
--only lock,design,bench,coverage,mutants -j 12`` (``build/signoff/i35``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 265 s
    SIGNOFF PARTIAL tss (not signed off): 5 passed

Coverage 99.278% of lines and 98.846% of branches, mutants 90% (27 of 30; 4, 18 and 28
survive) and control 95% (19 of 20), with 104 and 110 caught by ``test=chunks,seed=10``
and 106 surviving.

Not run, or left open
---------------------

- Case B of the first fault needs R_RDYs before the frame's data has left. The interface
  allows it, since a frame counts as sent when the MAC takes its descriptor, but the MAC
  model does not make it, so the step puts each taken frame on the model's R_RDY queue
  itself.
- The power-up case of the error release is not simulated. Verilator is two-state, and the
  registers that held the unknown value are gone.
- The Murphi models leave out payload reads, chunks and walker releases, so none of the
  five mends changes them, and ``make model`` was not run (rumur is not installed here).
- A cut at word 3 leaves no spare cycle: at the 800 MHz ``core_clk`` the answer settles
  about 3.75 ns before the ``ring_clk`` edge that samples it. A zero-delay simulation still
  passes with a 3.3 ns core period and answers busy at 3.6 ns.
- The locked testbench's scoreboard flags a frame longer than its exchange's deficit
  ("frame of N bytes with a deficit of M units"), which the rule for a raise of
  ``max_frame`` during a suspended visit allows. Step 2 sets the scoreboard's deficit to
  the resumed frame's size as it sees that frame at the MAC, so the locked check does not
  judge that one frame. Case B's second exchange is posted only after the write's response
  returns, since a visit across the write may send frames of either size.
