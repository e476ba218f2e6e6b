Reset tests: first-cycle accesses and resets in each cycle of a crossing
=======================================================================

The reset runs gained the steps that Symi-TSS specification, Reset tests, lists (commit
175566c): an access at the edge where each reset ends on every port it concerns, core and
MAC resets in each core cycle of an R_RDY crossing, the FIFO sweep in core-cycle steps over
the whole transfer, a core-cycle sweep of the ring handshake, and all 15 combinations of
the four resets in ``reset_min``. Run on the RTL of commit 7f8c81f, ``reset_sweep`` failed
with seed 4 and with seeds 20 to 24, and ``reset_each`` and ``reset_min`` passed. The
testbench also accepts one case it used to refuse: after a MAC reset, a host read error
completion may count bytes of frames that were decided and then flushed, since its byte
count is the bytes decided (Symi-TSS interface, Completions).

Misses on 7f8c81f
-----------------

Busy answer with data. The ring node chose word 8 (data, or 0 when busy) from the core's
reset indication at word 8 and chose word 9 (status) from it again one ``ring_clk`` cycle
later. A core reset seen between the two sent the written value with status busy, which the
interface forbids. It hit 8 or 9 of the 44 core-cycle steps of every seed, for example seed
4, step 33:

::

    raw core reset at 35,493.262 ns; word 8 at 35,516.264 ns carries 0x0016 (core not yet in reset at the node);
    word 9 at 35,526.264 ns carries status 2

The node now latches the status with the data at word 8 (``rtl/ring_node.sv``).

Credit given to the wrong close entry. In the first core cycle of a MAC reset, an R_RDY
that had just crossed was still in ``rrdy_inc`` while ``pending`` was 0, so the head of
the close queue was retired as lost and the credit then closed the next entry normally.
That next exchange, whose frame had never returned, completed with status 0 instead of 4.
The window is one core cycle (the MAC reset starting 3 ns before to 1 ns after the R_RDY
pulse); seeds 20, 22 and 24 hit it once each. The head now waits one cycle for such a
credit to reach ``pending`` (``rtl/credit_return.sv``).

A third finding came from ``reset_each`` with seeds 32 and 35, on the old and the new
bench alike: the completion queue's assertion named intake but checked context_update's
push port, whose pushes may arrive after ``cpl_push_ready`` falls (the queue keeps room for
them, and its overflow assertion held). The assertion now checks intake's port. It is not
synthesized.

The three changes are commit dc44f92, the RTL of release_r10. With it the twelve runs of
``design.json`` pass, as do seeds 20 to 24 of the three reset runs, seeds 32 and 35 of
``reset_each``, and seeds 40 to 52 of the eleven tests (143 runs).

Checks seen to fail
-------------------

Each new check was run once against a scratch copy of the RTL with one fault, with the RTL
assertions off so that the bench's own message shows. For the descriptor fault the bench's
stop after 200 errors was lifted in a scratch copy of the bench, because the MAC model's
pairing errors come first, and the ``lost`` fault needed a longer watchdog, because the
older MAC reset step fails first.

=================================================  ===================================================================
fault                                              first message
=================================================  ===================================================================
ring node held in reset one more cycle             ring read with its header at the edge that ends the ring reset:
                                                   status 0, data 0x0000, expected ok and 0x0002
descriptor valid from the first synchronizer       MAC valid at rising edge 2 of the three that end the mac reset
stage
``lost`` loaded one too high                       port 0: no descriptor within 4,000 cycles of the mac reset
AXI tracker released from the first stage          AXI arvalid 1, rready 1 at rising edge 3 of the three that end the
                                                   AXI reset
``rready`` low two cycles after the AXI reset      first beat of read 16, the first after the AXI reset, not taken
                                                   when offered
``rready`` low while the core is in reset          R beat of read 8, outstanding at the core reset, not taken at the
                                                   edge that ends it
old frames not marked at a core reset              port 0 credit at rest after an old R_RDY in the first mac cycle
                                                   after the core reset (0x15): 0x000c, expected 0x0008
node ignores the core reset in its answer          ring read answered while the core is in reset: status 1, data
                                                   0x0002, expected busy and 0
register file answers only after the sweep         ring read with its header at the first ring edge after the core
                                                   reset: status 2, data 0x0000, expected ok and the reset value
``initial_credit`` kept through a core reset       core reset in step 4 of a write (status 2): register reads 13,
                                                   reset value 8
frames open at a core reset not marked old         FIFO sweep step 3: not every exchange completed within 10000 ns
port registers also reset by the ring reset        ring read of port 0 quantum_unit (0x10): 0x0800, expected 0x0460
status-4 completions not counted as errors         ring read of port 0 errors (0x19): 0x0000, expected 0x0001
=================================================  ===================================================================

Two faults were not caught. Clearing the FIFO write pointer with no gap after its own reset
flag passes, because in a simulation without delays the flag and the pointer always arrive
at the same or an earlier ``mac_clk`` edge. And no single fault makes the old R_RDY at the
first ``mac_clk`` edge after a core reset count, since three mechanisms drop it (the flush,
the old-frame count and the disabled port); the check was shown failing with the old-frame
marking removed instead.

Run times
---------

=====================  =================  ===============  ========
run                    cycles before      cycles now       time now
=====================  =================  ===============  ========
reset_each, seed 2     31,473             43,985           0.69 s
reset_min, seed 3      46,499             78,979           1.19 s
reset_sweep, seed 4    60,709             132,029          1.95 s
=====================  =================  ===============  ========

The twelve runs take 10.7 s together on the RTL (``make sim``), against the 40 s that
sign-off allows them.
