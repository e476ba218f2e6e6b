===============
Symi-TSS models
===============

Two Murphi models check the protocol rules of Symi-TSS specification before and
beside the RTL. The message model follows descriptors, frames, BB_Credit, R_RDY,
sequences and completions as messages between the front end, the picker, the
MAC and the link partner, and treats any message that arrives where it is not
expected as an error. The pipeline model follows the picker registers, the
context store and context_update one core cycle at a time, as Access rules and
Decision pipeline in the specification describe them and as the RTL builds
them. Both are in ``model/murphi`` and are checked with Rumur, whose C output
is compiled with ``gcc -O2 -mcx16``.

``make model`` runs every configuration below and fails on any error, on a
run that does not end within five minutes, or when Rumur is missing (``apt-get
install rumur``). ``make model-faults`` reverts, one at a time, each rule that
the models settled and passes only when the model then stops with the expected
error. Neither runs in CI. Logs are written to ``build/model``.

Each configuration overrides constants at the top of its model. The model
checkers explore every reachable state unless a bound is given, and they check
that no state is stuck.


Message model
=============

The model ``messages.m`` has exchanges (xids) on two ports. The front end
posts descriptors for any xid and port, and takes completions. Intake makes an
idle context active and appends it to its port's list, or refuses a live one.
The picker decides for the head of each list: a frame, a pass, or the removal
of an errored head. Frames go through the port's MAC FIFO to the MAC, R_RDYs
come back in frame order through the Gray-count crossing, and context_update
retires the close queue in order. A host read error can hit any exchange with
bytes left, and a core reset and a MAC reset can each happen at any point.

A frame is one unit of deficit and of length, so the quantum is the weight in
frames. The open-sequence limit and ``seq_frame_limit`` are 1 or 2, chosen at
reset. Each frame carries a checker tag that tells two uses of one xid apart.
OX_ID[15:11] is reduced to one bit, which lets the front end post a second
descriptor for a live xid and expect its refusal; only one run does so, since
it doubles the front end's states.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Failure it reports
   * - frame order at the MAC
     - RO repeated or skipped, SEQ_CNT out of order, a sequence started before
       the previous one ended, SEQ_ID not advancing by one, a frame of an
       exchange that is not live
   * - BB_Credit at the MAC
     - more frames outstanding than ``initial_credit``
   * - R_RDY at the core
     - an R_RDY with no frame outstanding, or one that does not match the
       oldest frame
   * - credit
     - credit above ``initial_credit``; credit plus frames in flight not equal
       to ``initial_credit`` on a running port
   * - sequences
     - a close of a sequence that is not open, a close for an exchange that is
       not live, more open sequences than the limit
   * - completions
     - a completion for an exchange that is not posted, a second completion,
       a completion while frames of the exchange are in flight, a status 0
       completion with bytes left
   * - lists
     - an active exchange missing from its port's list, or a list entry that is
       not active on that port
   * - queues and fields
     - overflow of the close queue, completion queue or deficit field
   * - progress
     - a state from which some posted exchange can no longer complete

The model leaves out the byte-level payload, chunk staging and AXI (a frame is
staged or not, chosen freely at each decision), frame issue's payload reads (a
close-queue entry may retire as soon as its R_RDY is back, where the RTL also
waits for the frame's last beat to be read), the register ring and changes
of registers after reset, refusals of bad descriptors, and the sweep after a
core reset (intake waits for the end of the reset only). The MAC and the
crossing are message queues, so their cycle timing is not modelled. Exchanges
are at most two frames long with weight 2.


Pipeline model
==============

The model ``pipeline.m`` fires one rule per ``core_clk`` cycle and updates
every register at its end, like the RTL. It holds, for both picker ports, the
head, next and tail registers with ``next_held``, ``next_ready``,
``read_waiting``, ``park_close`` and the write register of the retiring
context. It holds the context banks, the write queue (one entry per xid, round
robin drain, nearly-full priority through the registered ``wr_ready``), the
picker lane (the slot port first, then a retry of the other port), the shared
lane with its turns among the walker of port 0, context_update and intake, and
``shared_wait``. context_update has its request register, the held check over
both ports, the op on held exchanges and the read-modify-write with completion.
Intake reads, writes the fresh context and then asks for insertion. The walker
takes register copies, waits on a pending next and drops data that was
disturbed while in flight.

In each slot the decision is chosen freely among no decision, a frame, the last
frame of a visit, the final frame of the exchange and a pass, within the rules
of Scheduling. A close may arrive at any cycle after the decision of a
sequence's last frame, which is earlier than the R_RDY path allows.

A context is reduced to its state, port, open-sequence count (0 or 1), link
and one bit that flips with each frame. That bit stands for every field that
only the picker changes (RO, remaining bytes, SEQ_ID, SEQ_CNT, deficit). Banks
are ``xid mod 2``. The model keeps a reference copy of each context, updated
when each change is made (a decision, an op, a read-modify-write write, an
intake write, a list change). When a register owns an exchange, the model
drops the fields of the store copy that change while it is owned, so any later
use of a stale store copy stops the run as a read of an undefined value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Failure it reports
   * - register copies
     - a head, next, tail or write register that differs from the newest value
       (an update lost, or applied to one copy only)
   * - store
     - the queue or SRAM value of an exchange that no register holds differs
       from the newest value
   * - pending next
     - the stored value less the parked closes differs from the newest value
   * - reads
     - the picker, context_update or intake using a stale store copy; the
       walker taking a context that differs from the newest value in state,
       port, link or the frame bit
   * - closes
     - a close of an idle context or of one with no open sequence, a draining
       exchange closed by an op, which would never complete
   * - lists
     - a list that is not a ring of exactly its port's active exchanges, a tail
       whose link is not the head, a next that is not the head's successor
   * - write queue
     - overflow, two writes of one xid in one cycle
   * - progress
     - a state from which a close, a descriptor or a queued write can no
       longer be served (run ``pipeline_progress`` only)

The model leaves out error marks and error heads that leave the list (they
use the same op and read-modify-write paths as closes), credit, ``fi_ready``
and the head's flag pipeline (a slot without a decision covers them), the reset
sweep, a full completion queue, the walker of port 1, and open counts above 1.
Liveness is checked only as the existence of a path to a state where all
requests are served, not for a particular arbitration order.


Runs
====

State counts and times are from ``make model`` with 8 threads. The message
runs and ``pipeline_progress`` also check progress, which takes most of their
time.

.. list-table::
   :header-rows: 1
   :widths: 20 45 15 10 10

   * - Run
     - Configuration
     - States
     - Time (s)
     - Result
   * - messages_traffic
     - 3 xids, credit 2, no resets
     - 2,023,184
     - 73
     - pass
   * - messages_resets
     - 2 xids, credit 2, one core reset and one MAC reset at any point
     - 1,398,168
     - 32
     - pass
   * - messages_refusals
     - 2 xids with two OX_ID[15:11] values each, credit 2, no resets
     - 5,424,652
     - 152
     - pass
   * - pipeline_progress
     - 3 xids on both ports, lists of 1 to 3, any number of descriptors, no
       walker, frame bit off, progress checked
     - 4,706,774
     - 213
     - pass
   * - pipeline_reads
     - 4 xids on port 0, lists of 1 to 4, 4 descriptors, no walker, frame
       bit off
     - 27,612,316
     - 183
     - pass
   * - pipeline_parking
     - 5 xids, starting from a list of 4 on port 0 and 1 on port 1 with a close
       due for each, no descriptors, frame bit off, bounded at 28 rule
       firings
     - 15,807,345
     - 131
     - pass
   * - pipeline_frames
     - 3 xids on both ports, 3 descriptors, no walker, frame bit on
     - 8,275,244
     - 50
     - pass
   * - pipeline_walker
     - 3 xids on both ports with the walker, 3 descriptors, frame bit off
     - 18,776,273
     - 127
     - pass

Lists of up to three exchanges never read the next exchange from the store,
because the successor of the next is then the tail and is taken as a copy.
Store reads need a list of four (``pipeline_reads``). A parked update needs
more: the slot's read must be refused, which takes the shared lane's turn
after picker reads on that bank in the two cycles before, so the other port
must be reading too. That state lies too deep to reach from an empty store at
five xids, so ``pipeline_parking`` starts from the lists already built. The
frame bit is on only in ``pipeline_frames``, because it doubles every context.
With the frame bit on together with store reads, parking or the walker, and
with four xids on both ports, the runs exceed five minutes, so those
combinations are not checked.


Findings
========

Every finding below is part of Symi-TSS specification. The fault switch
named in each row brings the counterexample back under ``make model-faults``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Rule
     - Counterexample without it
     - Fault run
   * - The quantum is added only while the carried deficit is below one
       maximum frame (the specification caps the carry at ``max_frame / 16 -
       1`` units, which is the same rule for one-unit frames).
     - Weight 2, ``seq_frame_limit`` 1: each visit sends one frame and carries
       one unit more, and the deficit field overflows on the second visit.
     - ``fault_quantum``
   * - An exchange that leaves the list with error in mid-visit closes its
       suspended sequence behind its decided frames, not at removal.
     - A host read error after the first frame of a two-frame visit: the error
       completion is posted while that frame is still at the MAC.
     - ``fault_suspended_close``
   * - A decision needs a free close-queue entry.
     - R_RDYs return credit before context_update retires their entries, the
       picker keeps deciding and the close queue overflows.
     - ``fault_close_room``
   * - R_RDYs of frames sent before a core reset are dropped on the MAC side,
       before the Gray counter.
     - An old R_RDY still in the crossing is counted after the port reloads its
       credit, and the credit ends one above ``initial_credit``.
     - ``fault_old_rrdy``
   * - After a core reset the port waits until the MAC side has no old frames
       before it reloads its credit.
     - With two old frames at the MAC, the first new frame exceeds BB_Credit.
     - ``fault_old_frames``
   * - A MAC reset retires the close queue of the port, marking the exchange
       of every unreturned entry with link reset.
     - (decided from R7, no counterexample) An R_RDY that is still in the
       crossing when ``mac_rst_n`` is asserted is lost, so its exchange ends
       with status 4 although its frames arrived.
     - none
   * - An update of an exchange in the write register reaches the write
       (``op_write``).
     - List of three on port 0: a close for the tail arrives as the head moves
       on and the tail retires into the write register. The store gets the
       value without the close and the copy taken into the next register has
       it.
     - ``fault_no_write_op``
   * - A pending next counts as held for context_update.
     - List of three: a close for the pending next is read and written back
       through the store, while the next register captures the copy without
       it.
     - ``fault_pending_not_held``
   * - A pending next takes the tail or write register copy when that
       register holds it.
     - List of one or two: the next is read from the store, which holds an
       older value than the head register.
     - ``fault_no_copy``
   * - Closes that meet a pending next are parked and merged at capture.
     - List of four on port 0 and one on port 1: the slot read of port 0 is
       refused by the shared lane, a close for the pending next arrives, and
       the captured next misses it.
     - ``fault_no_park``
   * - The write queue holds more than ``READY_LIMIT + 3`` entries.
     - With ``READY_LIMIT`` 1 and four entries, five xids overflow the queue:
       ready is registered, so up to three writes still arrive after it falls.
       The RTL sizes the queue at ``READY_LIMIT + 6`` (2 and 8). The model
       cannot reach more than five distinct xids, so that bound is argued, not
       checked.
     - ``fault_short_queue``
   * - A walker read that was disturbed while in flight is dropped.
     - (model only) An exchange inserted in the cycle after the walker's grant
       is held when the data returns; the walker's data is already stale.
     - none
   * - context_update writes back in the cycle its read data returns, so no
       further block of picker reads is needed while a read-modify-write is in
       flight.
     - None found: the two reads of one exchange share a bank and only one is
       granted, and a picker read granted later sees the write in the queue.
     - none


Bench tests from the counterexamples
====================================

Each counterexample above becomes a directed case of the testbench. The
testbench group that should hold it is given first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counterexample
     - Bench case
   * - deficit overflow
     - ``test=lists``: one exchange of 64 KB with weight 15, quantum_unit
       2,048, max_frame 16 and ``seq_frame_limit`` 1; every visit sends one
       frame, no deficit assertion fires, and the exchange completes with
       status 0.
   * - suspended sequence closed early
     - ``test=axi_errors``: a host read error on the second chunk of an
       exchange in a suspended two-frame visit while the MAC model holds its
       R_RDYs; the status 3 completion comes only after the last R_RDY, and the
       same OX_ID posted at once is refused as live until then.
   * - close queue overflow
     - ``test=lists``: ``cpl_ready`` low for 2,000 cycles with one-frame
       sequences and R_RDYs returned at once; no close is lost, and every
       exchange completes when ``cpl_ready`` rises.
   * - old R_RDY counted after a core reset
     - ``test=cut_frames``: core reset with ``initial_credit`` frames at the
       MAC, their R_RDYs returned in each cycle from one cycle before the
       reset ends to ten cycles after; the credit register never exceeds
       ``initial_credit``.
   * - no wait for old frames
     - ``test=cut_frames``: core reset with two frames at the MAC whose R_RDYs
       come 1 us late; the MAC model sees at most ``initial_credit`` frames
       outstanding.
   * - R_RDY lost in the crossing at a MAC reset
     - ``test=reset_each``: ``mac_rst_n`` asserted in each of the six
       ``mac_clk`` cycles after the last R_RDY of an exchange; its completion
       is status 0 or 4 and arrives exactly once.
   * - close missing from the write register
     - ``test=lists``: three exchanges on port 0 at open limit 1 with
       one-frame visits, R_RDY delay swept over one rotation so that a close
       meets the retiring tail in each cycle; every frame is checked against
       the reference model.
   * - pending next not held
     - ``test=lists``: the same three-exchange sweep, checking that every
       exchange keeps deciding (no open count stuck at the limit).
   * - stale store copy in lists of one and two
     - ``test=lists``: lists of one and two exchanges with one-frame visits,
       every frame checked (R1).
   * - close missed while the next is pending
     - ``test=lists``: xids 0, 9, 18 and 27 on port 0 and 36 on port 1 (all in
       bank 0), open limit 1, one-frame visits, walkers and intake busy on bank
       0, R_RDY delay swept over two rotations; every exchange completes.
   * - write queue overflow
     - ``test=lists``: both ports retiring a context each cycle while closes
       and descriptors write through the update lane; the queue overflow
       assertion never fires.
