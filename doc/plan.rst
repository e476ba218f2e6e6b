=======================
Symi-TSS specification
=======================

Symi-TSS schedules FCP read data for two 64GFC target ports. The front-end
processor posts one read-command descriptor for each exchange. The block keeps
the exchange's state in a context store, fetches its payload from host memory
over AXI4 ahead of need, and decides in each core cycle which exchange sends
the next frame on which port. Frame descriptors and payload leave for the two
MACs through dual-clock FIFOs, and the R_RDY primitives that the link partner
returns give back BB_Credit and close sequences.

Because the chip carries four copies, the block is built as one hard macro (top
module ``tss``) with an abstract and timing views. It holds 12 SRAMs of 256 x
128 bits and about 120,000 placed cells, which the storage that its units need
explains (see Block size), and it is placed and routed flat. Ports, formats and
registers are given in Symi-TSS interface. This document gives the rules behind
them and derives the main sizes and margins.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Contents
   * - intake
     - core
     - ``cmd_*`` handshake, descriptor checks, initial context write, request
       to the picker to insert the exchange into its port's active list
   * - context_store
     - core
     - eight ``sram_256x128`` banks, per-bank arbiter, write queue with
       forwarding, read data bank mux, reset sweep
   * - picker
     - core
     - for each port the credit counter and the head, next and tail context
       registers; deficit round-robin; list insertion and removal
   * - context_update
     - core
     - read-modify-write of sequence closes and error marks, completion of
       draining exchanges
   * - prefetch
     - core
     - one list walker per port, chunk table of 32 chunks, AXI4 read master,
       AXI tracker on ``axi_rst_n``
   * - payload_buffer
     - core
     - four ``sram_256x128`` banks (16 KB), per-bank arbitration, R skid
       buffer of three beats
   * - frame_issue (one per port)
     - core and mac
     - decision queue, descriptor build, payload reads, chunk release,
       descriptor and payload FIFOs of ``FIFO_DEPTH`` entries, MAC-side
       registers and cut-frame filler
   * - credit_return (one per port)
     - mac and core
     - R_RDY Gray counter and in-flight frame count in ``mac_clk``; the
       synchronized count, the close queue and flush handling in ``core_clk``
   * - completion_queue
     - core
     - completion records, ``cpl_*`` handshake
   * - register_file
     - core
     - control registers and counters, one copy each
   * - ring_node
     - ring
     - ring protocol and the handshake crossing to the register file

The life of one exchange shows how the units work together. A descriptor for
OX_ID 0x1234 on port 0 is checked by intake, written into context 0x234, and
appended to port 0's active list. Port 0's walker reaches the exchange, reads
its context and requests its first chunks over AXI. When the exchange becomes
the head of the list and its first frame is staged, the picker opens a sequence
and decides frames while the deficit lasts. Frame issue reads each frame's
payload from the payload buffer and writes the descriptor and beats into the
port's FIFOs. The MAC returns one R_RDY per frame. Each R_RDY restores one credit,
and the one for the last frame of a sequence closes that sequence in the
context. After the last byte has been decided and the last sequence has closed,
the completion is posted and the context returns to idle.


Exchanges and the context store
===============================

An exchange is named by ``xid = OX_ID[10:0]``. The front-end processor
allocates OX_IDs so that live exchanges differ in these bits, and a descriptor
that names a live context is refused (Symi-TSS interface, Read commands and
completions).

The store holds 2,048 contexts of 128 bits in eight banks of 256 rows. The row
is ``xid[10:3]`` and the bank hashes all index bits::

   bank = xid[2:0] ^ xid[5:3] ^ xid[8:6] ^ {1'b0, xid[10:9]}

Because the row holds ``xid[10:3]``, bank and row together give back the xid,
so no two exchanges share a location. The hash matters when software hands out
OX_IDs with a common stride. With xids 0, 8, 16 up to 56 a plain ``xid[2:0]``
select would put all eight into bank 0, while the hash places them in banks 0
to 7.

Context layout
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Use
   * - 1:0
     - state
     - 0 idle, 1 active (in the list, no visit running), 2 in visit (a visit
       is running or suspended, its sequence and deficit are kept), 3 draining
       (off the list, waiting for its sequences to close)
   * - 2
     - port
     - the port whose list holds the exchange
   * - 3
     - error
     - host read error or link reset; the exchange decides no more frames
   * - 8:4
     - OX_ID[15:11]
     - the rest of OX_ID is the xid
   * - 12:9
     - weight
     - 1 to 15; the quantum is weight x quantum_unit
   * - 46:13
     - host address [39:6]
     - base of the exchange, 64-byte aligned, unchanged after intake
   * - 67:47
     - remaining bytes
     - 21 bits, so 1,048,576 fits
   * - 87:68
     - relative offset
     - RO of the next frame, 20 bits (see below)
   * - 95:88
     - SEQ_ID
     - current or last sequence; the first sequence is 1, then modulo 256
   * - 103:96
     - SEQ_CNT
     - of the next frame, 0 at the start of each sequence. Once error is
       set, bit 96 holds the error kind (0 host read error, 1 link reset)
   * - 105:104
     - open sequences
     - 0 to 3
   * - 116:106
     - deficit
     - in 16-byte units, 11 bits (see Sizes and margins)
   * - 127:117
     - next link
     - xid of the successor in the port's list

Intake writes a new context as active with RO 0, SEQ_ID 0, SEQ_CNT 0, no open
sequence and no deficit. Each port's active list is a circular singly linked
list through the link fields.

Every frame starts below 1 MiB, so the stored RO has 20 bits. After the last
frame of a 1,048,576-byte exchange the field wraps to 0, and the exchange is
then draining with no bytes left. Inside the block every offset that can reach
the end of an exchange is 21 bits wide: the frame end and exchange end in the
picker, the walker's staging offsets and the release offset sent to the chunk
table. The completion's byte count is the stored RO, or 1,048,576 when RO and
the remaining bytes are both 0.

Access rules
------------

Each bank is a single-port SRAM that takes one access per cycle, and read data
comes one cycle after the access. Reads come in two lanes, each with a
bank mux and one read per cycle. The picker lane serves the two picker ports,
which never read in the same cycle. The shared lane serves walker 0, walker 1,
context_update and intake in turn. Writes go into a write queue of 8 entries
that holds at most one entry per exchange, since a later write to a queued
exchange replaces it. A read of an exchange with a queued write takes the
queued value, and a read always returns the newest context.

The picker holds three contexts of each port in registers: the head (the
exchange now being served), the next (the head's successor, read ahead of
need) and the tail (the head's predecessor). Two rules keep the register copies
and the store consistent:

* An exchange counts as held from the cycle in which its read is issued. An
  update aimed at a held exchange (an open-sequence decrement, an error mark, a
  link change) is applied to the register, or parked and merged when the read
  data is captured.
* The retiring context that a decision hands to the write queue counts as
  held until it is queued, and an update aimed at it is merged into the
  write.
* A read for an exchange that another register already holds takes the
  register copy. This happens in lists of one and two exchanges, where the
  next and the tail can be the head itself, and an exchange held twice gets
  each update in both copies.

context_update reads an exchange that no register holds and writes it back in
the cycle after the read. A picker read of the same exchange in the read cycle
meets it on the same bank and only one is granted, and from the write cycle on
a picker read sees the write through the queue.

In every cycle each bank serves one access, in this order of priority: the
reset sweep, a queued write when the queue is nearly full, the picker lane
unless the shared lane has been refused twice in a row on that bank, the
shared lane, and one queued write in a bank that is otherwise free. The picker
keeps its state while its read is refused and makes no decision until it is
granted. A refusal costs decision slots and loses nothing. The shared lane
waits at most two cycles behind the picker and its four clients take turns,
which bounds the wait of a sequence close or a walker read even when all
exchanges of both ports fall into one bank. The queue forces its writes
in before it fills, and the retiring context of a decision is taken in the
cycle after the decision, because the picker decides only while the queue
reports room.

After a core reset the store writes idle into row r of all eight banks in cycle
r, for 256 cycles, and ``cmd_ready`` stays low until the sweep is done. The
SRAMs are not assumed to power up idle.


Scheduling
==========

Decisions alternate between the ports. Port 0 decides in even core cycles and
port 1 in odd ones, counted by a slot bit that runs freely from the end of the
core reset. In its slot a port makes at most one decision, about its head
exchange H, and the outcome is one of the following.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition in the port's slot
     - Outcome
   * - port not enabled, credit 0 with no credit returning in this cycle,
       frame issue or the close queue unable to take a decision (``fi_ready``
       low), the next exchange's context still pending, or the port's
       staging restarting (see Staging and release)
     - no decision; H stays head
   * - H has error set
     - H leaves the list and drains; the slot is used without a frame
   * - H active, open sequences below ``open_limit``, first frame staged
     - a visit starts and its first frame is decided
   * - H in visit, next frame staged
     - the frame is decided
   * - anything else
     - pass: H moves to the tail and the next exchange becomes head; a
       running visit is suspended with its deficit, SEQ_ID, SEQ_CNT and state

A visit starts only when it can send its first frame. At that decision the
quantum (weight x quantum_unit / 16 units) is added to the deficit, the
open-sequence count and SEQ_ID go up by one, SEQ_CNT starts at 0 and the state
becomes in visit. Each frame is
``min(max_frame, remaining)`` bytes long. It takes that length, rounded up to
16 bytes, from the deficit, and it advances RO, lowers the remaining bytes and
raises SEQ_CNT. A frame is the last of its sequence when the exchange has no
bytes left, when the deficit no longer covers the next frame, or when SEQ_CNT
reaches ``seq_frame_limit``. Then the visit ends and the head advances. An
exchange with no bytes left becomes draining and leaves the list. Any other
exchange becomes active again and keeps at most ``max_frame / 16 - 1`` units of
deficit for its next visit.

A pass suspends a running visit, and the exchange resumes it on its next turn
without a new quantum or a new sequence. Passes do not pile up deficit, because the
quantum is added only when a visit sends its first frame. Each visit of an
eligible exchange sends at least one frame, because quantum_unit is at least
max_frame, and the picker does not wait on one exchange.

A register write can raise max_frame while a visit is suspended, so the visit
may resume with less deficit than one new frame. The frame is still sent, it
is the last of its sequence, and the deficit is set to 0 rather than below it.

A worked example, with quantum_unit 512, weight 2 (a quantum of 64 units),
max_frame 400 and an exchange of 3,000 bytes:

.. list-table::
   :header-rows: 1

   * - Visit
     - Deficit at start
     - Frames (bytes)
     - Deficit left
     - Why the visit ends
   * - 1
     - 64
     - 400, 400
     - 14
     - 400 bytes need 25 units
   * - 2
     - 78
     - 400, 400, 400
     - 3
     - 400 bytes need 25 units
   * - 3
     - 67
     - 400, 400, 200
     - 4
     - no bytes left

The credit counter of each port loses one credit for each decision and gains
the credits that ``rrdy_inc`` returns in the same cycle, and the loop closes in
one core cycle. A port without credit makes no decision.

After a host read error or a link reset has set error on an exchange, it
decides no more frames. Its decided frames drain normally. When it next comes
to the head it leaves the list, and a sequence of a suspended visit closes once
the R_RDYs of that sequence's decided frames have returned. The completion is
posted when the exchange is draining and its last open sequence has closed, and
the OX_ID stays live until then.


Decision pipeline
=================

Each port decides in every second cycle, and the cycle between two of its
slots (its off cycle) prepares the next decision. The requirements name the
risk that the context read feeds the bank mux and the deficit compare in one
cycle. The picker avoids it by reading one exchange further ahead: in its slot the port
reads the successor of its next exchange, whether or not the head moves on.
A new head has then already spent a whole cycle in the next register before
its first decision.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - slot d
     - The pick is made from the head, next and tail registers and the head's
       flags only. The credit counter takes the decision and the returned
       credits of this cycle. The port issues the read of the next exchange's
       link. At the end of the cycle the head, next and tail registers shift
       when the head moves on, and the decision record (``dec_valid``,
       ``dec_frame``) is registered.
   * - off cycle d+1
     - SRAM data, bank mux, write-queue forwarding and the merge of parked
       updates go into the next register, or a register copy is taken in a
       list of one to three exchanges. The head's flags for slot d+2 are
       computed from registers: frame length, whether the deficit covers this
       frame and the one after, last of sequence, and the 16 chunk compares
       for staging. The retiring context goes into the write queue. Frame
       issue registers the decision record.
   * - slot d+2
     - The next decision. Frame issue writes the descriptor of the decision
       made in slot d into the descriptor FIFO.

When the read is refused, or when a removal in a list of two changes the
exchange that should come next, the next register stays pending, the read is
retried each cycle until it is granted, and the port makes no decision
while the next is pending. A register write that changes a limit or the quantum
also holds decisions until the head's flags have been computed again.

The longest path is the capture in the off cycle: SRAM clock to output, the
eight-way bank mux, the forwarding mux and the merge into the next register.
The deficit compare no longer follows the SRAM data in the same cycle. The
estimated budget at SS with the 10% SRAM derate is below.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - core_clk period
     - 1,250
   * - setup uncertainty
     - 40
   * - SRAM clock to output (218 ps typical plus 10%)
     - 240
   * - 5% OCV and flip-flop setup (estimate)
     - 60 to 80
   * - left for the bank mux, forwarding, merge and wire
     - 890 to 910

From a credit return presented to the picker to the descriptor written into
that port's descriptor FIFO takes at most 9 core cycles, provided the head is
eligible and the FIFO has a free entry. The path as built takes 4.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - ``rrdy_inc`` is presented from a register of credit_return; in the
       port's slot the decision may use the returned credit at once
   * - 2
     - otherwise the port's slot, and the decision
   * - 3
     - decision record presented to frame issue
   * - 4
     - decision record registered in frame issue, descriptor written into the
       FIFO at the end of the cycle

This leaves five cycles of the 9. Frame issue checks its share of one cycle
with an assertion. Neither the credit loop nor the context read may take
another stage: the credit loop closes in one cycle at 1.25 ns, and the captured
next context is used in the next slot.

Seen from the MAC port, the R_RDY is sampled and counted in ``mac_clk`` (2
cycles), its Gray count crosses into ``core_clk`` (at most 3 cycles with phase)
and becomes ``rrdy_inc`` (1 cycle). After the 9 cycles above, the FIFO's write
pointer is registered (1 core cycle), crosses into ``mac_clk`` (at most 3
cycles) and raises ``macN_desc_valid`` (1 cycle). That is at most 14 core and 6
MAC cycles, 30.8 ns, the bound given in Symi-TSS interface, MAC ports.


Prefetch and the payload buffer
===============================

The payload buffer holds 32 chunks of 512 bytes. Chunks 0 to 15 belong to port
0 and chunks 16 to 31 to port 1. A chunk holds bytes of one exchange that lie
inside one 512-byte-aligned block of host memory, and the chunk table keeps for
each chunk its valid, filled and error bits, its xid, the relative offset of its
first byte and its length (1 to 512 bytes). Frame issue finds payload by
exchange and relative offset through this table.

Walker
------

Each port has a walker that runs ahead of the picker through its port's list
in list order. For exchange X it computes the bytes of the next visit::

   V = min(remaining, seq_frame_limit x max_frame, max(max_frame, 16 x deficit + (quantum if X is active, else 0)))

It stages chunks from ``S = max(RO, end of X's last staged chunk)`` up to
``RO + V``, rounded up to the next 512-byte host boundary but not past the
exchange's last byte, and then moves on to X's link. A visit never sends more
than one sequence, so the walker stages no more than ``seq_frame_limit`` frames of
``max_frame`` bytes. Chunks staged past that would be dropped at the visit's end
while their reads still hold the port's chunks and IDs. V is never less than
one frame, because a visit that resumes after a raise of max_frame with less
deficit than one frame still sends that frame (see Scheduling). It stops while
its port holds 16 chunks. For an exchange that the picker holds, the walker takes RO,
deficit, state, remaining bytes and link from the picker's registers, and it
waits while the read of that exchange is pending there. A context that is not
active or in visit on the walker's port, or that has error set, sends the
walker back to its port's head. The walker reads contexts and does not write
them.

The walker goes round the list in laps. A lap starts when the walker takes the
head's context from the picker's registers, and it ends when the walker comes
back to the head, along the links or because a context sent it back. A lap in
which no chunk was requested has found nothing to fetch, so at its end the
walker pauses at the head instead of starting the next lap. It also pauses
when the head's own context is not active or in visit on its port, or has
error set. A paused walker issues no context read and requests no chunk. The
pause ends at the first of these events, and a new lap then starts at the
head:

* the picker's head register empties or takes another exchange,
* the port decides the last frame of a sequence,
* the port's staging restarts (see Staging and release),
* the pause has lasted 64 core cycles.

The pause saves context bank reads on the shared lane. In a lap the walker
reads each exchange of the list at most once and none that the picker holds
(the head, the next and the tail), so a list of N exchanges, N above 3,
costs at most N - 3 reads per lap. Without the pause, a port that waits on credit over a
staged list would repeat these reads lap after lap for as long as it waits.
The 64-cycle limit bounds how long an exchange that joins the list during a
pause waits for the next lap.

For verification, take a window of W core cycles, W even, in which port 1
waits at credit 0 with its head unchanged and the next visits of all N
exchanges of its list staged, while no other unit uses an SRAM (port 0 idle,
no commands, no AXI traffic, no R_RDY and no frame being issued). Port 1's
picker then reads once in each of its W / 2 slots (see Decision pipeline), and
walker 1 makes the only other accesses. A pause of 64 cycles lies between any
two laps, so at most W / 64 + 1 laps read in the window, and the window holds
at most W / 2 + (N - 3) x (W / 64 + 1) SRAM accesses.

AXI reads
---------

Each chunk is fetched by one AXI burst with ``axi_arid`` equal to the chunk
number, and each ID has at most one read outstanding. ``axi_araddr`` is the
32-byte-aligned address of the chunk's first byte, ``axi_arsize`` is 5 (32
bytes), ``axi_arburst`` is INCR and ``axi_arlen`` is the number of beats minus
one, at most 15. No burst crosses a 512-byte boundary, and so none crosses a
4 KB boundary, and no burst reads a beat that holds none of the exchange's
bytes. R beats of different IDs may interleave.

Every byte that an exchange reads lies below 2^40. From release 1.1, intake
refuses with status 2 a descriptor whose host address plus length exceeds
2^40. This is one more field check on the registered descriptor, so it ranks
with the others, and status 2 still wins over status 1 for a live OX_ID. An
exchange may end exactly at 2^40. A 1,048,576-byte exchange at
0xFF_FFF0_0000 is taken, for example, and its last beat is read at
0xFF_FFFF_FFE0. Release 1.0 takes a descriptor that ends past 2^40, and its
reads wrap to address 0, into another owner's memory.

For example, an exchange at host address 0x1_2345_6F40 with 4,097 bytes,
whose first visit covers it all (weight 3 with a quantum_unit of 2,048 bytes),
is fetched as follows.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Relative offsets
     - ``axi_araddr``
     - ``axi_arlen``
   * - first
     - 0 to 191
     - 0x1_2345_6F40
     - 5
   * - second to eighth
     - 192 + 512k to 703 + 512k
     - 0x1_2345_7000 + 0x200k
     - 15
   * - ninth
     - 3,776 to 4,096
     - 0x1_2345_7E00
     - 10

Staging and release
-------------------

A frame ``[ro, ro + len)`` is staged when the chunks of X cover it and each of
them that starts at or before ``ro + len - 1`` is filled without error. Only a
staged frame is decided.

Each chunk is free, valid or dropping, and only a valid chunk belongs to an
exchange. A valid chunk is freed when frame issue reads the beat that holds its
last byte.

When a visit ends, the walker sends the chunk table a release with the new RO
of X, taken as the end of the last frame (21 bits, so the end of a 1 MiB
exchange does not wrap to 0). The chunks of X that start at or beyond that
offset leave the exchange at once. A filled one becomes free, and one still
being filled becomes dropping. The chunk that holds the new RO is cut short to
end there and is freed once its decided bytes have been read. The next fetch
for X then starts at RO. Without this rule a visit that ends in the middle of a
chunk would keep the rest of the chunk for the exchange's next turn, and 16
such chunks fill the port's share of the buffer and stop the walker for good.

A dropping chunk counts for no exchange. It gives the walker no start, stages
no frame and is not found by frame issue. Its beats are discarded, and it
becomes free, with its ID, only when the last beat of its read has arrived or
``axi_rst_n`` has cut the read. An error response on a dropping chunk is
ignored, because its exchange may already have completed and its xid may have
been reused. If the bytes are still needed they are fetched again, and a real
fault shows then.

For example, with ``seq_frame_limit`` 20 and 16-byte frames, a visit that
starts at RO 0 ends at RO 320. The first chunk is cut to 320 bytes and freed
after its last decided beat is read, later chunks of the exchange are freed at
once, and the exchange's next visit is fetched again from RO 320.

While the limits stay the same, the walker stages each exchange's whole next
visit before it moves on, so a head that it has passed can be decided once its
reads have landed, and the decisions and the visit end give chunks back. A
write that raises ``max_frame``, ``quantum_unit`` or ``seq_frame_limit`` breaks
this, because the next frame or visit of an exchange can then be longer than
what was staged for it. The exchange sends what is staged and passes. Its
chunks that hold bytes of the frame that is not staged stay, since frame issue
frees a chunk only when it reads the chunk's last beat. Once such chunks make
up the port's 16, no head can be staged again.

For example, with ``max_frame`` 1,024 and ``seq_frame_limit`` 1, an exchange
whose host address lies 448 bytes past a 512-byte boundary has its first
one-frame visit staged in chunks of 64, 512 and 512 bytes, up to RO 1,088.
With ``max_frame`` raised to 2,048 its first frame ends 960 bytes past that,
and six such exchanges fill the port's 16 chunks without a frame staged.

Every accepted write of ``max_frame``, ``quantum_unit`` or
``seq_frame_limit`` therefore restarts the port's staging, whether it raises
the value or not:

1. From the second cycle after the write, the port decides nothing. No frame
   is sent, no head passes and no errored head leaves the list.
2. When frame issue has read every beat of the frames decided before the
   port stopped deciding, every chunk of the port is released. A filled chunk becomes free, and one still
   being filled becomes dropping.
3. The walker starts a new lap at the head, and the next fetch of each
   exchange starts at its RO. The port decides again from the second cycle
   after the release.

After the restart the port holds no valid chunk, and the walker stages each next
visit in full under the new limits. How long the port waits depends on the MAC
taking the decided payload. A lower value would not need the restart, since it
only shortens frames and visits, but one rule for every write is simpler to
check. Writes of ``open_limit`` and ``initial_credit`` do not restart it.

Errors and resets
-----------------

An R beat with ``axi_rresp`` other than OKAY on a valid chunk marks the chunk
with error and reports a host read error for its exchange. The exchange decides
no more frames, and the frames already decided drain normally, because their
payload lies in earlier chunks that were filled without error. The exchange
completes with status 3 after its last sequence closes.

When the walker finds the error bit set in one of the picker's registers, it
sends an error release from the exchange's final RO. That is the register's RO.
It covers every frame decided for the exchange, because each register copy
takes a decision at the edge that ends the slot, before the walker samples it,
and a copy with the error bit decides nothing more. An exchange that has
decided no frame is released from RO 0, also when an earlier exchange of its
xid has just ended or a core reset came in between. Chunks at or beyond the
final RO leave the exchange as at a visit end. The chunk that holds the final
RO is not cut, because the release can come long after the exchange's last
decision, when frame issue may already have read past that point. It keeps its
length and is freed when frame issue reads the beat that holds the last decided
byte, or at once if that beat has already been read. The release also drops the
exchange's read error reports that have not yet reached context_update, since
the exchange already has error and a late report could mark a new exchange of
the same xid.

The AR holding register, the R input stage and the per-ID tracker of
outstanding reads are reset by ``axi_rst_n`` alone. A core reset therefore
leaves a pending AR valid until the fabric accepts it, and reads outstanding at
the core reset are drained with their beats discarded. No new read uses a chunk
whose old read is still outstanding, which keeps stale beats out of a new
exchange's chunk. In the first cycle of ``axi_rst_n`` the tracker hands every
live read that it holds, including an AR not yet taken, to the chunk table,
which ends each one as if its last beat had come with an error response. A
read whose last beat was taken in the cycle before completes normally. Reads
of dropping chunks and reads left stale by a core reset end without error.

Payload buffer
--------------

The buffer is four banks of 256 x 128 bits. The 16-byte host word ``w =
(address mod 512) / 16`` of chunk c is stored in bank ``w[1:0]``, row ``{c,
w[4:2]}``. An AXI beat in slot ``k = w / 2`` of the chunk writes banks
``{k[0], 0}`` and ``{k[0], 1}`` in row ``{c, k[3:1]}``. Consecutive words of a
frame fall into consecutive banks, which spreads the two frame issues and the
AXI writes over the banks. Frame issue reads win a bank. An AXI beat writes each
half as soon as its bank is free, and the R skid buffer of three beats absorbs
the delay, with ``axi_rready`` low while it is full.


Frame issue, credit return and completions
==========================================

Frame issue takes each decision in turn, builds its frame descriptor and reads
its payload beats, one 16-byte word per beat, with read data a fixed two cycles
after the grant. It frees a chunk when it reads the beat holding the chunk's
last byte. Descriptors and beats go into two dual-clock FIFOs per port of
``FIFO_DEPTH`` entries each, held in flip-flops, and the MAC side presents
them as independent valid/ready channels in frame order. The MAC side
presents the beats of a frame only after the MAC has taken that frame's
descriptor. Frame issue keeps
payload reads up to five beats ahead of the payload FIFO, and the read latency
does not add to the FIFO round trip (see Sizes and margins).

On the MAC side, the credit return of each port counts R_RDY pulses in a Gray
counter in ``mac_clk``, which the core synchronizes and turns into
``rrdy_inc``. The MAC side also counts frames in flight, which are frames whose
descriptor the MAC has accepted minus the R_RDYs returned. An R_RDY that finds
no frame in flight is ignored. When the MAC side sees a core reset it latches
the count in flight as old frames, and it drops their R_RDYs before the Gray
counter. The core takes its Gray baseline from the first synchronized value
after its reset and reloads the credit when the synchronized flag that the old
count is zero arrives. Dropping old R_RDYs in the core instead would let one
that was already in the crossing arrive after the reload and raise the credit
above the initial credit.

In ``core_clk`` a close queue of 32 entries keeps the xid of each decided frame
and whether it was the last of its sequence. Entries retire in frame order. An
entry retires once its credit has returned and frame issue has read the last
beat of its frame from the payload buffer (or dropped it after a MAC reset),
and an entry marked last closes its sequence through context_update. The credit
can come back first, because a frame counts as sent when the MAC takes its
descriptor and the link partner may answer while the beats are still in the
block. Waiting for the read means that an exchange completes, and its xid can
be given to a new exchange, only after frame issue has looked up every beat of
its frames and freed their chunks, so the new exchange neither finds nor is
staged from the old chunks. An entry can outlive its credit, since the credit
comes back at once and context_update may be slow to retire the entry, so a
decision needs a free close-queue entry as well as credit. When an exchange
with error leaves the list in mid-visit, its suspended sequence has no last
frame. It is closed only after the entries of all frames decided on that port
before the removal have been retired, which has the effect of a marker queued
behind the exchange's frames, and the completion cannot overtake them.

A sequence close lowers the exchange's open-sequence count. When the count
reaches zero on a draining exchange, context_update writes the context idle and
posts the completion. Completions from intake (refusals) and from
context_update share the completion queue.


Memories
========

The block holds twelve single-port SRAMs of 256 x 128 bits, eight in
context_store and four in payload_buffer. Each is the kit's
``fakeram_256x128`` macro (16.72 x 84 um, signal pins on one long edge on M4)
inside the wrapper ``sram_256x128``, which is the only module that names the
macro. A read returns its word on ``rdata`` in the cycle after the access. In
other cycles ``rdata`` is undefined (the simulation model drives it unknown
after a clock edge without an access), and no unit relies on it. The kit gives
the macro a typical
view only, so SRAM timing carries a 10% derate both ways at every corner, and
every figure that rests on an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port of ``sram_256x128``
     - Bits
     - Use
   * - ``clk``
     - 1
     - ``core_clk``
   * - ``test_enable``
     - 1
     - ``scan_en``, which opens the clock gate and holds the macro (see Shift
       below)
   * - ``clock_enable``
     - 1
     - enable of the macro's clock gate, from release 3.0
   * - ``ce``, ``we``
     - 1 each
     - access, and write when ``we`` is 1
   * - ``addr``
     - 8
     - row
   * - ``wdata``, ``rdata``
     - 128 each
     - write data and read data

SRAM clock gates
----------------

The SRAM model charges 1.345 pJ of clock energy on each clock edge, 2.69 pJ a
cycle, whether or not ``ce_in`` is high. At 800 MHz that is 2.69 pJ x 800 MHz
= 2.15 mW for each macro and 25.8 mW for the twelve, the largest part of the
model's own power (Release 3.0 power and area recovery). From release 3.0
``sram_256x128`` clocks its macro through a ``clock_gate`` whose enable is
``clock_enable`` and whose test enable is ``test_enable``. A macro then sees a
clock edge only in the cycles that may need one.

The gate latches its enable while the clock is low and passes the next rising
edge only if the enable was high. A missed access is silent. Without the
clock edge the macro neither reads nor writes, and ``rdata`` keeps the word it
held, so the testbench sees a miss only when that stale word or the lost write
happens to matter. ``clock_enable`` must therefore follow these rules:

* It is high in every cycle in which ``ce`` can be high. A superset is
  allowed and costs only the clock energy of the extra edges.
* It comes from a register or from a decode that settles early in the cycle.
  The gate sits ahead of the branch buffer in the SRAM's clock branch (Clock
  tree and skew schedule), so its clock arrives earlier than the macro's, and
  the enable has less of the cycle than ``ce_in``. The path into ``ce_in`` is
  already the block's worst setup path (+16.4 ps at SS in the sign-off of
  layout release21).
* It is high in every cycle of the context sweep after a core reset, the
  first cycle included. An enable register cleared by the reset would miss
  the sweep's write to row 0 of all eight context banks, and the simulation
  model's zero-filled memories would still pass every run.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Banks
     - ``clock_enable``
     - Why it covers ``ce``
   * - payload_buffer, four banks
     - ``bank_ce_q``, the registered bank enable, which is also the bank's
       ``ce``
     - equal to ``ce``
   * - context_store, eight banks
     - decoded from the requests before arbitration: every bank while the
       sweep runs, the bank of the picker lane's read request, the banks of
       the four shared-lane requests, and the bank of the queued write that
       is offered for draining
     - every grant needs its request, a drained write needs its offer, and
       the sweep needs neither

The context enable leaves the arbiter out of its path, which keeps it early.
The price is an open gate on a bank whose request is refused in that cycle.

``sram_256x128`` asserts at every rising edge of ``clk`` that an access (the
macro's ``ce_in`` high) comes with ``clock_enable`` high. The assertion runs
in every RTL simulation, so each of the testbench's runs checks it, but only
for the traffic that the run makes. The formal proof of the enables (``make
formal``) proves the same implication on context_store and payload_buffer
over all their inputs. The netlist carries no assertion.

Shift
-----

In ``shift``, ``test_enable`` (``scan_en``) is 1. It opens every SRAM clock
gate and holds ``ce_in`` at 0 (Scan), so each macro sees every shift clock
edge and is never accessed, as before release 3.0, and the SRAM checks of the
scan-shift check are unchanged. In capture cycles ``scan_en`` is 0, and the
gate follows ``clock_enable`` as in ``func``.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - chip PLL, balanced at the chip top
     - all units except those below
   * - ``mac_clk``
     - 450 MHz (2.222 ns)
     - SerDes quad, asynchronous
     - read side of the MAC FIFOs, MAC-side registers, R_RDY counters
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - asynchronous to both
     - ring node

Each raw reset input is active low and is synchronized in its own domain by a
two-stage ``reset_sync`` and then used as a synchronous reset. No flip-flop
has an asynchronous reset. A reset indication reaches another domain through
``sync_bit``. Each dual-clock FIFO and counter that crosses domains is flushed
on both sides while either side is in reset. While the logic behind a port is
in reset, that port accepts no transfer (see Symi-TSS interface, Resets at the
ports). A domain runs normally from the third rising edge of its clock that
samples its raw reset high, or the fourth when the synchronizer resolves late.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - All exchanges without a completion are discarded, and none of them
       is completed. Registers and counters return to their reset values. The
       MAC FIFOs are flushed on both sides. A frame whose descriptor the MAC
       side has offered or the MAC has taken is ended by the MAC side with
       filler beats up to the descriptor's beat count, the last of them with
       ``macN_data_last`` and ``macN_data_abort``, and no new beat leaves
       until that frame is closed. The MAC-side count of frames in flight is
       kept, and every frame in it becomes an old frame. A descriptor still
       offered at the reset stays offered and becomes an old frame when the
       MAC takes it. R_RDYs of old frames are discarded on the MAC side,
       before they enter the count that crosses into the core, and the port
       makes no decision until no old frame is left, after which its credit
       is loaded from ``initial_credit``. The reload also waits while a
       descriptor from before the reset is still offered. The AXI tracker is kept, and reads outstanding at
       the reset drain with their beats discarded. After the reset the
       context sweep runs, with ``cmd_ready`` low.
   * - ``mac_rst_n``
     - Both MAC FIFOs and both R_RDY counters are flushed on both sides, and
       the frame counts in flight are cleared. The core ignores R_RDY until the
       flush has ended. Each exchange with a frame decided on either port
       and not yet returned gets error (link reset), decides nothing more and
       completes with status 4 after its last sequence closes. An R_RDY still
       in the crossing when the reset arrives is lost, so its exchange also
       ends with status 4, although its frames arrived. Decisions still queued
       in frame issue are lost as well. Their payload is read from the buffer
       and dropped, which frees their chunks, and nothing enters the FIFOs
       until the flush has ended. Frame issue takes no decision while the
       flush lasts. The close queue retires the entries of the lost frames
       without R_RDYs, each once frame issue has dropped or read its payload,
       and entries marked last still close their sequences. Each port's credit
       is loaded from ``initial_credit`` when the flush has ended and its close
       queue has retired these entries.
   * - ``ring_rst_n``
     - Only the ring node is reset. The registers keep their values. An access
       in progress gets no response, and a write in progress either takes
       effect or does not.
   * - ``axi_rst_n``
     - The AR holding register, the R input stage and the AXI tracker are
       reset, so ``axi_arvalid`` and ``axi_rready`` are low and an AR not yet
       taken is withdrawn. Every read that was live at the reset, the
       withdrawn AR included, ends as a host read error. Its chunk gets
       error, and its exchange decides no more frames and completes with
       status 3 once its decided frames have returned their R_RDYs. A read
       whose last beat had already been taken completes normally, and reads
       of dropping chunks or reads left over from a core reset end without
       error. No read is issued until the reset ends. The integrator asserts
       it with the fabric port's reset, because the fabric would otherwise
       still owe beats for reads that the tracker has forgotten.

Minimum reset length
--------------------

Each raw reset (``core_rst_n``, ``mac_rst_n``, ``ring_rst_n`` and
``axi_rst_n``) must stay asserted for at least 8 ``ring_clk`` cycles (80 ns),
which is 64 ``core_clk`` and 36 ``mac_clk`` cycles. A reset has to be captured
by the synchronizer of its domain, and its indication has to be seen for at
least one cycle in each domain that flushes on it. A ``sync_bit`` captures a level
reliably when it lasts two cycles of the receiving clock. The longest
requirement comes from the core reset, which the ring node must see to answer
busy, as the table shows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Capture in its domain
     - Slowest domain that must see it
     - Needed
     - Margin to 80 ns
   * - ``core_rst_n``
     - 2 x 1.25 ns
     - ring, 2 x 10 ns
     - 22.5 ns
     - 57.5 ns
   * - ``mac_rst_n``
     - 2 x 2.22 ns
     - core, 2 x 1.25 ns
     - 6.9 ns
     - 73.1 ns
   * - ``ring_rst_n``
     - 2 x 10 ns
     - none
     - 20 ns
     - 60 ns
   * - ``axi_rst_n``
     - 2 x 1.25 ns
     - none
     - 2.5 ns
     - 77.5 ns

The flush of a MAC FIFO lasts as long as the indication is seen on both sides,
so it is covered by the same length. The MAC-side filler of a cut frame and the
context sweep run after the reset has ended and do not set its length. The
testbench applies the minimum length in its reset runs.

Modes
-----

There are two modes, named ``func`` and ``shift`` in all constraints,
configurations and limits. In ``func`` the clocks run at the frequencies above.
In ``shift``, ``scan_en`` is 1 and all three clocks run at 100 MHz from their
own ports. Capture uses the functional constraints.


Sizes and margins
=================

Context store
-------------

2,048 exchanges of 128 bits need 2,048 / 256 = 8 banks of ``sram_256x128``.
With one-frame visits the picker reads once per decision and writes once, a
sequence close reads once and writes once, and the walkers read at most once,
which is about five accesses per decision against eight bank slots per cycle.
Intake adds one read and one write per descriptor.

Payload buffer
--------------

16 KB is 32 chunks of 512 bytes, or four banks of 256 x 128 bits. At full rate
each port reads 16 bytes per ``mac_clk`` cycle, 450 / 800 = 0.5625 reads per
core cycle, and AXI refills the same 14.4 GB/s as 1.125 bank writes per core
cycle. That is 2.25 of the 4 accesses per cycle.

AXI bandwidth
-------------

AXI brings 32 bytes per core cycle, 25.6 GB/s, against 2 x 16 bytes x 450 MHz
= 14.4 GB/s for both ports at full rate, a margin of 1.78. Exchanges start on a
64-byte boundary and frames are multiples of 16 bytes up to the last. Only the
first beat after a cut chunk and the last beat of an exchange carry unused
bytes.

Decision rate
-------------

Each port decides at 400 MHz. With 16-byte frames a port receives 6.4 GB/s,
below the MAC's 16 bytes x 450 MHz = 7.2 GB/s. With short frames the picker
therefore sets the rate, and the bench must see one decision in each core
cycle. With
long frames the MAC sets the rate. The rate holds only while the exchanges in
turn are eligible (see Known limits).

Bytes in flight
---------------

To stream 7.2 GB/s into a port against 100 ns of AXI latency plus 20 ns for a
chunk's 16 beats, a port needs 7.2 GB/s x 120 ns = 864 bytes, about 1.7 chunks,
in flight. A port holds up to 16 chunks (8 KB), which covers 1.1 us at the MAC
rate. In the decision-rate workload a visit of 512 bytes spans at most two
chunks, and the walker runs at least 8 visits (512 cycles, 640 ns) ahead of the
picker, about five times the round trip.

FIFO round trip
---------------

A payload FIFO entry freed by the MAC side is seen by the core after the read
pointer's synchronizer (at most 3 ``core_clk`` cycles), written one cycle
later, and seen by the MAC side after the write pointer's synchronizer (at most
3 ``mac_clk`` cycles). That is at most 4 x 1.25 + 3 x 2.222 = 11.7 ns, or 5.2
``mac_clk`` cycles, and about 4.5 cycles on average. A ``FIFO_DEPTH`` of 6
therefore keeps the MAC fed at one beat per cycle, with 0.8 entries to spare,
and 8 leaves 2.8, as long as the core has the next beat ready, which is why
frame issue reads payload ahead. The descriptor FIFO is written in at most one
core cycle of two (400 MHz), which needs 0.4 x 11.7 = 4.7 entries. Neither
throughput figure depends on ``FIFO_DEPTH`` within 6 to 10, and the testbench
gives the same two figures at 6, 8 and 10. Each two entries add 2 x (64 + 129)
= 386 flip-flops per port, 772 in all, about 5% of the block's flip-flops. The
block is built with a depth of 6, the smallest accepted, to keep the block
small (see Block size).

Deficit width
-------------

The largest quantum is 15 x 2,048 / 16 = 1,920 units. A visit carries less
than one maximum frame into the next, at most 127 units. The deficit therefore
stays at or below 2,047 units, and 11 bits suffice. A visit that ends because the deficit
no longer covers the next frame carries less than a frame by itself. One cut
short by ``seq_frame_limit`` can hold far more, for example 1,664 units after
256 frames of 16 bytes with a quantum of 1,920, and the limit on the carry is
what keeps it in range. The 11 bits are also why quantum_unit is limited to
2,048 bytes.

Register ring
-------------

A matching node raises its request at the ``ring_clk`` edge after word 1 (the
write data) arrives, and it must have the answer when word 8 arrives, 7
``ring_clk`` cycles (70 ns) after word 1. The request's crossing into
``core_clk`` takes at most 3 core cycles and the access 2, 6.25 ns in all, so
the answer is raised before the next ``ring_clk`` edge. The node's
synchronizer passes it on at the second edge and the node takes it at the
third. The answer is therefore in hand 4 cycles (40 ns) after word 1, with 30
ns to spare.

The node raises a new request only after the old one has fallen and the
register file has dropped its answer in turn. The fall takes as long as the
rise, so a handshake lasts 6 ``ring_clk`` cycles from its request. When a
header cuts a packet at word 3, one cycle after that packet's request rose,
the new packet's request waits until its own word 5, and its answer comes
through the synchronizer just as its word 8 arrives. The node sends such an
answer straight out in words 8 and 9. A cut at a later word waits less, and
one at word 1 or 2 comes before any request, so a request rises by its
packet's word 5 wherever cuts fall and every packet is answered in time. These
figures assume the 800 MHz ``core_clk``, with which the register file's answer
rises and falls at least 3.75 ns before the ``ring_clk`` edge that samples it.
With a much slower ``core_clk`` (in shift every clock runs at 100 MHz), an
access can miss word 8 and answer busy, but never with wrong data.

Known limits
------------

An exchange shorter than a chunk still takes a whole chunk. With many of them
a port is limited to 16 exchanges per AXI round trip. A visit that ends inside
a chunk gives back the rest of it (Staging and release), so one-frame visits of
short frames each wait for a fresh AXI read. An active head at its
open-sequence limit, or a head whose next frame is not staged, passes and costs
its slot. The bench prints both rates, with no bound.

A staging restart re-reads what the port had fetched for undecided frames, up
to 8 KB, through the AXI port that both walkers share. The restart takes about
200 ns at 100 ns of AXI latency, from the release to the first frame staged
again, so limit writes that follow each other faster than that hold the port's
decisions until they stop, and the re-reads slow the other port (Symi-TSS
design review, F1). Software is expected to change these limits rarely,
between bursts of traffic.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
   * - west
     - ``cmd_*`` 130, ``cpl_*`` 66, AXI AR 60, AXI R 266, ``core_clk``,
       ``core_rst_n``, ``axi_rst_n``
     - 525
   * - east
     - 2 x 199 for the MAC ports, ``mac_clk``, ``mac_rst_n``
     - 400
   * - north
     - ``ring_*`` 40, ``ring_clk``, ``ring_rst_n``
     - 42
   * - south
     - ``scan_en``, ``scan_mode``, 24 ``scan_in``, 24 ``scan_out``
     - 50

The west pins placed on M4 at a two-track pitch (96 nm) take 50.4 um and the
east pins 38.4 um, so both fit within the logic band's 125 um. The larger half
of each edge, the 326 AXI pins below the middle of the west edge, takes 31.3 um
of the band's lower 62 um. The north and south pins take 4 to 5 um of M5 at the
middle of their edges.

Block size
----------

The requirements estimated the block at about 50,000 placed cells, which the
plan read as 25,000 to 30,000 cells at synthesis. The frozen RTL of commit
dc44f92, with ``FIFO_DEPTH`` at 6, synthesizes to 107,149 standard cells, of
which 15,670 are flip-flops, and the signed-off layout of run release_r10
holds 120,059 cells. This misses the estimate but no limit, because sign-off
allows 1.5 times the 100,000 cells that the limits set.

The estimate priced the logic of each unit but not the state that the units
keep in flip-flops, and that state follows from the sizes in this
specification. The picker holds three 128-bit contexts per port and the
context store a write queue of eight more, the chunk table keeps 32 chunk
records, and each port has a close queue of 32 entries, two FIFOs and a
read-ahead stage of 129-bit beats. The table adds this storage up to 15,103
bits, 96% of the flip-flops that synthesis finds, so the flip-flops alone take
more than half of the estimated cell count. Each stored bit also brings its
load or enable logic and a place in a read mux or compare. In the units-kept
netlist the units come to 3 to 14 cells per flip-flop, and the block as a
whole to 6.8. The other 567 flip-flops are valid bits, state machines,
pointers and pipeline tags.

The table is generated by ``scripts/size_by_unit.sh`` (``make size``) with the
flow's synthesis settings (yosys 0.69, the flow's Liberty files, dont-use list,
ABC script and clock period). The script synthesizes the block twice. The flat
run gives the flow's own netlist, whose flip-flops are counted by the unit
prefix of their register names. Synthesis creates 15 flip-flops without a
register name, and these go to the unit of their RTL file or of the registers
that feed them. The second run keeps every module (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``), so each unit is mapped alone and its cells can
be counted. The bits column is the storage that each function needs, from the
sizes in this specification. A unit marked "two" is counted for both ports.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 43 8

   * - Unit
     - Flip-flops, flat
     - Flip-flops, units kept
     - Cells, units kept
     - Storage that the function needs
     - Bits
   * - intake
     - 140
     - 140
     - 940
     - * read-command descriptor, held through its checks and context read
     - 128
   * - context_store
     - 1,367
     - 1,382
     - 15,554
     - * write queue, 8 x (128 context + 11 xid + 8 bank select + 1 valid)
       * walker read data, the 114 context bits that walkers use
       * read tags of the two lanes, 2 x (11 xid + 8 bank + 1 valid) + 4 client
       * reset sweep, 8 row + 1 done
     - 1,351
   * - picker
     - 1,737
     - 1,738
     - 23,822
     - * head, next and tail contexts, 2 x 3 x 128
       * retiring context, 2 x (128 + 11 xid)
       * xids of head, next and tail, 2 x 3 x 11
       * decision record, 2 x 64 (its xid is OX_ID[10:0])
       * head flags for the next slot, 2 x (12 + 11 frame length + 16 chunk
         covers + 16 chunks not ready + 5)
       * deficit with quantum, frame end and exchange end, computed ahead, 2 x
         2 x (12 + 21 + 21)
       * copies of the port's limits, 2 x (12 + 12 + 2 + 9)
       * credit counter, 2 x 6
     - 1,658
   * - context_update
     - 150
     - 180
     - 1,279
     - * error heads that left the list in mid-visit, 4 x (11 xid + 6
         close-queue mark + 4 flags)
       * close records counted on each port, 2 x 6
       * update in progress, its xid at the read and at the op, 2 x 11
     - 118
   * - prefetch: chunk table
     - 2,220
     - 2,220
     - 17,814
     - * 32 chunks x (2 state + 1 filled + 1 error + 11 xid + 20 RO + 10 length
         + 5 host word)
       * 32 chunks x (4 beats landed + 5 last word read + 5 watched word + 5
         flags)
       * read error report, 11 xid + 1 valid
     - 2,220
   * - prefetch: walkers (two)
     - 1,378
     - 1,400
     - 13,375
     - * context fields of the exchange walked, 2 x (2 + 1 + 1 + 4 + 34 + 21 +
         20 + 11 + 11)
       * staging offsets of 21 bits, 2 x 10 x 21
       * error RO of each picker register, 2 x 3 x (20 RO + 11 xid + 1)
       * pending, sent and issued releases, 2 x 3 x (21 RO + 11 xid + 1)
       * chunk request, 2 x (33 address + 10 length + 4 burst + 11 xid + 16
         tail-clear mask)
     - 1,168
   * - prefetch: AXI read master
     - 376
     - 381
     - 1,498
     - * R input stage, 256 data + 5 ID + 2 response + 1 last + 1 valid
       * AR register, 35 address + 5 ID + 4 length + 1 valid
       * tracker of 32 IDs, 32 x 2 (outstanding, stale)
     - 374
   * - payload_buffer
     - 1,405
     - 1,409
     - 10,062
     - * R skid of three beats, 3 x (256 data + 5 chunk + 4 slot + 1 last + 2
         halves)
       * registered bank inputs, 4 x (128 data + 8 row + 2 enables)
       * landed flag of each chunk, 32
     - 1,388
   * - frame_issue: FIFOs (two ports)
     - 2,470
     - 2,480
     - 7,846
     - * descriptor FIFOs, 2 x 6 x 64
       * payload FIFOs, 2 x 6 x 129 (data and last)
       * pointers and Gray codes, 4 x 2 x (4 + 3 + 4)
       * Gray code synchronizers, 4 x 2 x 4 x 2
     - 2,468
   * - frame_issue: MAC side (two)
     - 676
     - 676
     - 3,238
     - * output registers, 2 x (64 + 128 + 4 valid, last and abort)
       * beat counts of accepted frames, 2 x 16 x 7
       * frame pointers and counts, 2 x (4 + 4 + 5 + 5 + 7 + 1)
     - 668
   * - frame_issue: core side (two)
     - 2,103
     - 2,134
     - 14,032
     - * payload read ahead, 2 x 5 beats x 129
       * decision record, 2 x 64
       * job queue, 2 x 4 x (11 xid + 16 word + 7 beats)
       * beat generator, 2 x (11 + 16 + 7)
       * chunk lookup stage, 2 x 16 x (1 hit + 1 end + 5 word)
     - 1,982
   * - credit_return (two)
     - 904
     - 904
     - 3,532
     - * close queue, 2 x 32 x (11 xid + 1 last)
       * close queue pointers and count, 2 x (5 + 5 + 6)
       * R_RDY Gray counter and its synchronizers, 2 x (4 + 2 x 4)
       * frames in flight, old and lost, 2 x 3 x 6
     - 860
   * - completion_queue
     - 397
     - 517
     - 3,443
     - * 8 records x 49 defined bits (64 less 15 reserved)
     - 392
   * - register_file
     - 230
     - 231
     - 1,315
     - * limits of each port, 2 x (12 + 12 + 2 + 9 + 6)
       * counters, 2 x (32 frames + 16 completions + 16 errors)
       * answer to the ring node, 16 data + 2
     - 228
   * - ring_node
     - 104
     - 105
     - 454
     - * ring output word, 16 + 1 frame
       * write data from the ring, 16
       * request over the crossing, 16 data + 8 register + 2
       * answer over the crossing, 16 data + 2 status
       * packet header, 8 register + 2
     - 87
   * - top level and reset synchronizers
     - 13
     - 13
     - 53
     - * reset synchronizers, 4 x 2
       * completion taken, for the counters, 1 + 1 + 3
     - 13
   * - total
     - 15,670
     - 15,910
     - 118,257
     -
     - 15,103

The units-kept netlist has 118,257 cells and 15,910 flip-flops, which is
11,108 cells (10%) and 240 flip-flops more than the flat one. Mapped alone, a
unit keeps constants and unused bits at its ports (the completion queue keeps
the 15 reserved bits of each of its eight records, 120 flip-flops more than
flat), registers that are identical in the two ports are not merged, and logic
and buffering are not shared across units (2,476 more inverters and 1,688 more
buffers). The flat figures are the block's, and the units-kept cells show how
its logic divides between the units.

Frame issue holds a third of the flip-flops (5,249), because its FIFOs and its
read-ahead stage hold 129-bit beats in flip-flops. ``FIFO_DEPTH`` is set to 6,
the smallest accepted depth, which removes 772 flip-flops against the planned 8
and leaves both throughput figures unchanged. Nothing else was cut to reach a
size. The outline follows the synthesized area, as the plan required, and the
figures that rest on the cell count (the band, the channels, the pin room) are
derived again from it in Pins and Floorplan.


Floorplan
=========

The macros take 12 x 16.72 x 84 = 16,854 um2. The first synthesis of the full
RTL (run flow_r1) gave 109,157 cells with 16,343 flip-flops. Its report gives
30,561 um2, of which the SRAMs' Liberty views account for 12 x 1,375.9 um2, so
the standard cells take 14,050 um2. With the macros at their layout size the
floorplan step counted 30,905 um2.
The scan swap after the floorplan replaces every flop by a larger scan flop,
which took the first outline to 55.3%. The outline is therefore sized on the
scan-swapped floorplan of run flow_r2 (31,648 um2 of cells and macros) at 54%,
rounded to whole sites and rows, and is fixed in the flow configuration. The
planned figures, from an estimate of 5,000 to 8,000 um2 of standard cells, are
given beside it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Fixed outline
   * - core area, (macros + cells) / 0.54
     - 40,470 to 46,030 um2
     - 58,811 um2 (53.7% at the floorplan of flow_r4)
   * - width, square root of (area / 1.5)
     - 164.3 to 175.2 um
     - 198.018 um (3,667 sites)
   * - height
     - 246.4 to 262.8 um
     - 297.0 um (1,100 rows)
   * - logic band, height - 2 x 84
     - 78.4 to 94.8 um
     - 129 um
   * - channel, (width - 104.64) / 3
     - 19.9 to 23.5 um
     - 31.1 um

The core stands upright at a height-to-width ratio of 1.5, so that two rows of
84 um macros leave a logic band of 129 um and the long west and east edges carry
the two wide interfaces. The die adds 1.08 um on each side (200.178 x 299.16 um,
59,885 um2).

Six SRAMs stand along the north edge and six along the south edge, in three
mirrored pairs per row whose pin edges face a shared channel. Neighbouring
pairs stand back to back, 2.16 um apart (two row halos), and the outer macros
touch the west and east core edges, so the three channels share what the row
leaves: (width - 6 x 16.72 - 2 x 2.16) / 3, which is 30.23 um.

A channel must take the pin escape of its pair. The pair brings 534 signal pins
on M4 into the channel, and each net leaves it vertically on M3, M5 or M7,
which together offer 27.8 + 20.8 + 15.6 = 64.2 tracks per micrometre. With 75%
of them left by the global router and 5% taken by the M5 grid, about 45 tracks
per micrometre remain, so 534 nets need 12 um, and a 1 um row halo on each side
for hold buffers at the SRAM inputs makes 14 um. The outline of run flow_r1
leaves 16.2 um over that in each channel. Nets can also run over the macros on
M5 to M7, since the macros block only M1 to M4. The channels hold only the
buffers that repair puts there, and the gaps between back-to-back macros take
no cells. Had the synthesized area left the channels below 14 um, the macro
arrangement would have changed, not the utilization.

The macros are oriented so that in both rows the read-data half of each pin
edge lies nearest the logic band, because the context read feeds the longest
path. The address, control and clock pins are at the far end of each channel.

The payload buffer banks sit in the west pairs of both rows, near the AXI pins
and the prefetch logic. The context banks sit in the middle and east pairs,
four in each row, with the bank mux and the picker in the band between them.
Frame issue, the MAC FIFOs and the R_RDY counters sit at the east end of the
band next to the MAC pins, and intake and completions at the west end next to
their pins. The ring node sits under the north row near the ring pins.

A script places the pins, finding ports by prefix and keeping each bus in bit
order, at a two-track pitch. On the west edge ``core_clk`` and its resets sit
at the middle of the band, the command and completion pins above them and the
AXI pins below. On the east edge ``mac_clk`` and ``mac_rst_n`` sit at the
middle, port 0 above and port 1 below. The ring pins are centred on the north
edge and the scan pins on the south edge, both on M5.


Spare cells
-----------

From release 2.0 the block carries spare cells, so that a fix after hand-off
can be made in the metal layers alone. A cluster holds the cells below, all in
LVT, about 1.8 um2 in one row 6.75 um long.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
     - Inputs tied to
   * - ``SDFHx1``
     - 2
     - ``sdff0``, ``sdff1``
     - low (``CLK``, ``D``, ``SI``, ``SE``)
   * - ``NOR2x1``
     - 2
     - ``nor0``, ``nor1``
     - low
   * - ``INVx1``
     - 2
     - ``inv0``, ``inv1``
     - low
   * - ``OAI22x1``
     - 1
     - ``oai0``
     - low
   * - ``XOR2x1``
     - 1
     - ``xor0``
     - low
   * - ``BUFx4``
     - 1
     - ``buf0``
     - low
   * - ``NAND2x1``
     - 2
     - ``nand0``, ``nand1``
     - high
   * - ``AOI22x1``
     - 1
     - ``aoi0``
     - high
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ``tielo0``, ``tiehi0``
     - (the cluster's own ties)

Every input is on one of the cluster's two tie cells and every output is
open, so a spare adds no timing path and no clock sink. An instance is named
``spare_<column>_<row>_<function><n>`` (for example ``spare_3_7_nand1``), and
the tie nets ``spare_<column>_<row>_tielo`` and ``_tiehi``, so that an ECO
script and its ``frozen`` check can find them. The gates and ties are
dont_touch, which keeps every repair from resizing or removing them. The
flip-flops are not, because the tree builder stops at a dont_touch flip-flop.

The clusters stand on a brick grid of 34 x 17 um over the standard-cell area,
every other row shifted by half a brick, so that the grid points form a
diamond lattice. With distances measured in Manhattan terms, this needs about
half the clusters of a square grid for the same reach. Each grid point takes
the nearest place, with the cluster's centre in its brick, where a whole
cluster fits on the site grid of one row clear of well taps, macros and hard
blockages. The channels' soft blockages only keep the placer's logic out, so
clusters go into the channels too. A brick over an SRAM gets none. On the
global placement of the 1.1 RTL this gave 97 clusters (1,358 cells, 177 um2,
about 1% of the standard-cell area), and every site lay within 24.0 um of a
spare of each type, against a limit of 25 um.

The clusters are created after global placement, in the same hook as the scan
stitch and after it, and before the placement repair. The script finds the
rows, the well taps, the macros and the blockages by query, places each
cluster's cells as FIRM, connects their supplies and then sets dont_touch.
Detailed placement moves the other cells around them. The outline and the
utilization of 54% at the floorplan are unchanged, since the spares come
after the floorplan and take free sites.

The scan stitch, the floorplan and placement checks and the scan-shift check
select scan flip-flops by master, so each of them leaves out ``spare_*`` by
name. The spare check alone shows that no spare is on a chain or a clock net.
On a database it gives the count of each type, shows that every spare is
placed on a row's site grid in the row's orientation and overlaps no other
cell, that every input is on its cluster's tie net and every output is open,
and that no spare pin is on a clock net. It also gives the largest distance
from any standard cell to the nearest spare of each type (at most 25 um), and
each cluster's distance to the nearest ungated clock-tree leaf net of each
domain. It runs in CI on the global placement and in ``make signoff`` on the
final database.

After a metal-only ECO the check reads the ECO's list of the spares that it
took into use (``used_spares.tsv`` in the variant's results, with each
listed spare's master, function and the net of every signal pin). A listed
spare must be connected exactly as listed, and a listed flip-flop's ``CLK``
must be on an ungated leaf net. Every other spare is held to its ties as
before, so a spare in use that the list leaves out fails the check. The
distances to a spare of each type and to a leaf net are then taken over the
free spares only, since those are what the next ECO has. The 25 um limit
belongs to the grid as placed, so after an ECO the distance is reported and
does not fail the check. The scan-shift check reads the ECO's amended chain
table in place of the stitch report, and counts a spare flip-flop on a chain
like any other scan flip-flop.

A spare flip-flop that a metal-only ECO takes into use needs a clock. Its
``CLK`` then moves from the tie net to the nearest ungated leaf net of its
domain. A leaf net behind a clock gate would miss edges whenever the gate is
off. The ``frozen`` check of that ECO lists the new sink as a clock-tree
exception with its reason. Because the spare is a scan flip-flop, the same ECO
can put it on the nearest chain in metal.


Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry power. The grid uses M1 and M2
rails, M5 and M6 straps (M5 also over the SRAMs to reach their M4 supply pins)
and M8 and M9 straps, with vias stacked through M7 where straps cross. The
block's supply pins are on M9, where the chip's mesh feeds it. Static IR drop
is limited to 3% per rail, measured from those pins, with 5 mW per SRAM at
800 MHz. Symi-TSS integration states the drop of the block alone, to
which the chip's grid adds its part.


Clock tree and skew schedule
============================

``core_clk`` enters at the middle of the west edge and ``mac_clk`` at the
middle of the east edge. The farthest ``core_clk`` sinks lie up to about
340 um (the width plus half the height) from the entry, so clock nets route on
M5 and above, where the tree fits under the insertion cap.
The targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - insertion delay at every sink, SRAM clock pins and offset sinks included
     - at most 350 ps on ``core_clk`` and ``mac_clk``
   * - skew among sinks without a scheduled offset
     - at most 80 ps
   * - each scheduled offset on extracted parasitics
     - within 15 ps of its target
   * - hold buffers at FF
     - under 10% of standard-cell area
   * - SLVT cells
     - at most 35% of all cells; LVT unrestricted
   * - transition at every clock-tree pin (buffers, gates, register and SRAM
       clock pins), both modes, SS and FF
     - at most 125 ps

The first schedule gives the eight context SRAM clock pins an early offset,
which lends time to the read-and-decide path at the cost of the address and
write-data paths into those SRAMs. The target is chosen from placed timing of
the decide path, and the offset sinks still count against the 350 ps cap. Each
offset is written with its reason and target beside the clock scripts, and
runs/ keeps the measured latencies. The hold repair that offsets cause must fit
under the 10% budget at FF.

The clock transition limit of 125 ps is a tenth of the ``core_clk`` period.
It lies inside the range over which the cells' clock-pin tables are
characterized (5 to 320 ps, with table points at 80 and 160 ps), so clock-to-Q
and setup are read from the tables rather than extrapolated, and a slower edge
would cost each register path more of its cycle than the uncertainty allows
for. The register tree of layout release_r8_eco reached about 100 ps at SS on
extracted parasitics, and the same limit serves ``mac_clk`` and ``ring_clk``,
whose trees are smaller. That layout broke the limit at one pin only, the
input of an SRAM clock buffer 210 um from the tree net that fed it (152 ps at
SS), and two other SRAM branches of 150 and 170 um came within 10 ps of it.
An SRAM clock buffer is therefore fed from a tree net at most 120 um away. The SDC of each mode sets the limit with ``set_max_transition
-clock_path``, so the timer and the sign-off read it too.

SRAM clock branches
-------------------

The tree builder would give the macros a tree of their own, so each SRAM
clock pin is taken off ``core_clk`` before the tree is built and gets a branch
of its own afterwards. From release 3.0 the branch runs from its feed, an
ungated ``core_clk`` tree net, into the SRAM's clock gate (Memories), which is
placed beside the macro in the channel that the macro's pins face, and from
the gate through the branch buffer to the macro's ``clk``.

The gate cannot drive the pin itself. The wrapper names ``ICGx1`` only, and
the flow's dont-use list holds ``ICG*``, so no repair can size it up. In the
SS Liberty table its output rises in 268 ps into 23 fF, and about 290 ps into
the macro's 25 fF clock pin before any wire, against the 125 ps limit. The
branch buffer therefore drives the pin, and the gate drives only the buffer's
input over a short wire. At 3 to 6 fF and input transitions of 40 to 80 ps
the gate's delay is 31 to 49 ps at SS.

The SRAM clock script takes the gate's ``CLK`` as the input of the branch and
picks the feed whose arrival brings the macro pin nearest the register mean,
with the gate's delay inside the branch. The SRAM pins have been clocked with
the registers since release 1.0 (Skew schedule), so the gate's delay is won
back by taking the feed one level nearer the root where needed, and the pin
stays under the 350 ps cap. The 120 um rule above applies to the wire from the feed to the gate. The own
clock-tree and clock transition checks list the twelve gates on the SRAM clock
paths.


Scan
====

All flip-flops are scan flip-flops (``SDFHx*``, which has only QN, so chains
invert). Clock gates are ICG cells behind the ``clock_gate`` wrapper, whose
test enable is ``scan_en``. Each chain stays in one clock domain, so no lockup
latches are needed, and no chain ends on a synchronizer's first stage. Chains
are balanced within a domain and hold at most 800 flip-flops. The first
synthesis needed at least 22 chains (run flow_r1), so the block has 24 scan
ports (``SCAN_CHAINS``): 21 chains in ``core_clk``, 2 in ``mac_clk`` and 1 in
``ring_clk``. In run flow_r2 they held 698 or 699, 402 and 106 flip-flops.
``scan_out`` is tied low in the RTL until the flow stitches the chains.

From release 1.1 the SRAMs are held while ``scan_en`` is 1. ``sram_256x128``
has an input ``test_enable``, which ``scan_en`` drives through
``context_store`` and ``payload_buffer``, and the macro's ``ce_in`` is ``ce``
while ``test_enable`` is 0 and 0 while it is 1. Without the gate the shifting
scan flops enable all twelve SRAMs with unknown addresses and data from the
first shift cycle, which costs shift power (Symi-TSS integration, Scan) and
tests nothing. Capture cycles still reach the SRAMs, and the core reset after
a test sweeps the contexts as before. In ``func`` the gate changes nothing, so
equivalence, which compares in ``func``, cannot show it. The ``scan_hold``
step of run ``reset_min`` shows it on the RTL for the context SRAMs, and the
scan-shift check, which counts SRAM accesses while ``scan_en`` is 1, shows it
on the netlist for all twelve. The change adds one gate at each
``ce_in`` and no flip-flop, so the chains stay those of release 1.0. Release
1.0 reads and writes the SRAMs in shift. The SRAM clock gates of release 3.0
are open in shift (Memories).

From release 3.0 the chains are still stitched by location at global
placement, where CI's placed-design check holds them, and after the clock tree
their links are re-ordered so that each chain runs from later to earlier clock
arrival, within a leaf net first. A link whose capture flip-flop is clocked
later than its launch flip-flop loses the skew from its hold slack, and the
reversed link gains it. With 40 ps of skew the order moves a short link's
hold at FF by 80 ps, from about +5 ps, which is under the flow's 20 ps hold
margin and gets buffers, to about +85 ps. These two figures are estimates,
and the analysis of release 3.0 measures the scan links by class. Shift setup
at 10 ns is not at risk in either order. The chains stay in their domains, balanced and
at most 800 flip-flops long, and Symi-TSS integration gives their lengths and
inversions.


RTL freeze
==========

The RTL was frozen at commit dc44f92, and releases 1.0 and 1.1 are built from
it (1.1 through its patches on a copy). The freeze is lifted once, for release
2.0, and only for release 1.1's two changes: the refusal of a host address
range that passes 2^40 in ``intake`` (AXI reads) and the hold of
the SRAMs' ``ce_in`` while ``scan_en`` is 1 in ``sram_256x128`` (Scan). Their
reason is the review of release 1.1, whose bench steps ``address_range`` and
``scan_hold`` fail on the frozen RTL. The four bench steps of 1.1, the access
counter of the SRAM simulation model and the reference model's change came in
with them (commit a8cc88e). Nothing else in the RTL changed, and the RTL is
frozen again at that commit for release 2.0.

Release 3.0 lifts the freeze once more, for two kinds of change. The
``host_error`` flag of release 2.1 moves from its patches into
``register_file``, with its bench step and the reference model's change
(commit 00085cc). Clock gates come in where they save power: the SRAM clock
gates (commit 347d125, Memories), and gates on flip-flop groups where the
analysis of release 3.0 shows a saving, each with its reason in the run
record. The testbench is the one that signed off release 2.1 and is locked
for the whole release, so no power or area target can weaken it.


Release 2.1 metal-only ECO
==========================

Release 2.1 adds one read-only bit, ``status`` bit 3 ``host_error``, so that
firmware can tell a fault of the host fabric from a bad descriptor without
reading every completion. ``errors`` counts refusals (status 1 and 2), host
read errors (status 3) and link resets (status 4) together. The flag is set by
a completion with status 3 taken at the completion port, on the registered
event on which ``errors`` counts it (``cpl_taken`` and ``cpl_taken_status`` in
``tss``, one cycle after the completion leaves). It stays set over later
completions of any status and is cleared only by the core reset. Symi-TSS
interface gives the bit in Register map and its behaviour under each reset in
Resets at the ports. No other behaviour changes, and no new clock crossing is made, because the answer
to the ring is already a qualified crossing.

The change is made in metal alone, as a fix between base tapeouts would be.
Every cell of release 2.0, its place and the fill stay as they are, and only
wires and vias change. The logic is one flip-flop and fourteen gates, which fit
the spare types of Spare cells:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Spares (cluster)
   * - address 0x01 decode
     - 4 ``NAND2``, 2 ``NOR2``
     - ``spare_2_12``, ``spare_2_11``
   * - flag into answer bit 3
     - ``NOR2``, ``AOI22`` with one input tied high, ``INV``
     - ``spare_2_11``, ``spare_2_12``
   * - status 3 taken
     - 2 ``NOR2``, ``INV``, ``NAND2``
     - ``spare_0_10``, ``spare_0_11``
   * - hold and core reset (``D = rst_n & (q | set)``)
     - ``AOI22`` with one input tied high
     - ``spare_1_10``
   * - flag
     - ``SDFHx1``
     - ``spare_1_10_sdff0``

The status decode sits near ``cpl_taken_status`` at the west edge, and the
address decode and the answer bit next to ``u_registers``. The flag's OR
lands on the D input of ``reg_rsp_data[3]``, which adds two x1 stages to the
ring read path. A write to ``status`` is never accepted, so its answer also
carries the OR, as in the patched RTL.

The ECO is a gate-level patch of spare types (``host_error.v``), written from
the patched RTL, with a table of the design pins that its ports join
(``host_error.tsv``). Its script (``metal_eco.tcl``) finds the
free spares, nets and pins by query, maps each patch cell to the nearest free
spare of its type and edits only connections. Spare gates are ``dont_touch``,
and OpenROAD refuses to change a pin of such a cell, so each chosen spare is
released for its edit and protected again. The script fails when any cell was
added, removed, resized or moved. The changed nets lose their wires, and an
incremental global route and a detailed route without antenna repair follow,
because the router's diodes would be new cells. A timing fix after the change
may use spares only. The ECO's files, with release 2.1's RTL, model and bench
patches, are kept in ``eco/release21`` under the paths that they have at
commit 1e78764, where ``make metal-eco`` and ``make signoff`` run them. The
build and CI of later commits do not read them.

The flag's ``CLK`` goes on the nearest ungated ``core_clk`` leaf net
(``clknet_leaf_48_core_clk_regs``, whose nearest sink is 0.6 um away). The
flag joins chain 4 in metal between two neighbouring links: its ``SI`` takes
the net that fed ``SI`` of ``u_picker.port[0].picker.flag_bad[7]``, whose
``SI`` now takes the flag's ``QN``, and its ``SE`` takes that flip-flop's
``scan_en`` net. Both flip-flops hang on the same leaf net, so the two new
links see the skew of one leaf. A chain end would not do, because the
``core_clk`` chains end by the scan pins at the south edge, 150 to 220 um
away, where the spare's output would break the slew limit. Chain 4 becomes
704 flip-flops long, with one more inversion. The ECO writes the list of the
spares that it used and the amended chain table, which the own checks read.


Release 3.0 power and area recovery
===================================

Release 3.0 is a respin from RTL for the chip's next base tapeout. It starts
from release 2.1's function, with the ``host_error`` flag now in the RTL
(RTL freeze), and recovers power and area. The function, the ports, the
clocks, the modes and the outline's rules do not change, and every target of
the requirements stays met.

Where the power and area are
----------------------------

The sign-off of layout release21 gives 113.2 mW at TT on the workload
(``power_mw``). It is an estimate, because most of it rests on the SRAM model
and on the 5 mW that sign-off adds to each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Part
     - Power
     - Made of
   * - twelve SRAMs
     - 88.5 mW
     - 60.0 mW added by sign-off, and 28.5 mW of the SRAM model's own: its
       clock energy (25.8 mW, Memories), 1.55 mW of leakage and the rest on
       its pins
   * - standard cells
     - 24.7 mW
     - clock tree 8.7 mW, flip-flops 9.8 mW, logic 6.2 mW

The same sign-off gives 16,988 um2 of standard cells (``cell_area_um2``). The
own hold-buffer check of release21 run 2 counts 12,063 hold buffers of
1,229.9 um2 among them, about three for every four of the 15,671 flip-flops.
The SRAM inputs form one large class of hold endpoints, 1,656 pins (12 x 138
of address, ``ce_in``, ``we_in`` and write data) with a hold time of 50 ps at
every corner in the macro's typical-only view. The flow's dont-use list bars
the kit's hold buffers (``HB*xp67``) everywhere but in the tree stage's hold
repair, which frees them, so nearly every hold-repaired endpoint has one
``HB4xp67`` (12,033 of the 12,063 buffers, runs/analysis_r21.rst). The
analysis puts 11,321 of them (1,154 um2) on scan links, 545 on functional D
pins and 189 on SRAM inputs. A scan link loses hold against the flow's 20 ps
margin, not against the tree's skew: the bare link slack at FF is about 22 ps
within a leaf and about 8 ps between leaves, and 95% of links see less than
10 ps of skew either way.

The job starts with an analysis of layout release21, or of the first 3.0
trial layout if release21's build is gone, recorded in runs/. It gives the
power by group at TT on the workload, each SRAM's accesses per cycle in the
workload (from the SRAM simulation model or the ``ce_in`` activity of the
power run, per instance), the share of flip-flops behind a clock gate in each
unit with each gate's enable activity, the hold-repaired endpoints by class
(scan input, functional D, SRAM input, port) with their buffers, buffer area
and clock arrivals at FF, and the cell area by class. A lever below is taken
only where the analysis shows its saving.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Target
     - Bar
     - Reason
   * - standard-cell power at TT on the workload (own figure, the sign-off
       power report's total less the SRAMs' share)
     - at most 22.2 mW
     - 10% below release 2.1's 24.7 mW. This is the judged recovery, since
       it does not rest on the SRAM model
   * - power at TT on the workload (sign-off ``power_mw``, an estimate)
     - at most 101.9 mW
     - 10% below 113.2 mW. Each SRAM clock gate can save up to 2.15 mW of
       the model's clock energy, so the gates alone may give the 11.3 mW,
       a saving that a real macro gating its own clock on ``ce`` would not
       show. The release 3.0 run record therefore gives the SRAM part and
       the cell part apart
   * - standard-cell area (sign-off ``cell_area_um2``)
     - at most 16,140 um2
     - 5% below 16,988 um2
   * - hold-buffer area (own hold-buffer check)
     - at most 615 um2
     - half of 1,229.9 um2. It is an area, not a count, so that one delay
       cell in place of a chain of buffers counts as the saving it is
   * - every target of the requirements
     - as in release 2.1
     - at SS, TT and FF, in ``func`` and ``shift``
   * - function
     - release 2.1's
     - the locked testbench passes on the RTL and the netlist, with coverage
       of at least 90% and at least 85% of mutants caught

These bars are goals of the release's sign-off configuration and own checks,
not limits. A bar that three different, well-founded attempts miss stays in
``signoff/pending`` with its best figure and cause.

Levers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lever
     - Decision
   * - SRAM clock gates
     - A clock gate in each SRAM's clock branch, with an early enable that
       covers every access (Memories, and Clock tree and skew schedule, SRAM
       clock branches). A macro saves the model's 2.69 pJ of clock energy in
       every cycle in which its enable is low, up to 2.15 mW, so the saving
       follows from the enables' activity in the workload.

       Measured on release 3.0's layout release30 against release 2.1's
       (runs/analysis_r30 and runs/analysis_r21, TT, workload): the SRAM
       model draws 8.61 mW, from 28.50 mW, and the gates with their branch
       buffers sit in the clock cells below. Gates enabled on ``ce`` alone
       would take a further 4.5 mW of the model's estimate.
   * - scan-link order after the tree
     - The links of each chain are re-ordered after the tree, from later to
       earlier clock arrival (Scan), so that scan inputs need fewer hold
       buffers.

       Measured with the hold repair by class below: scan inputs take 215
       hold buffers (21.5 um2) on release30, from 11,321 (1,154.2 um2) on
       release21, and 8,404 of the 15,663 links capture after their launch.
   * - hold at the SRAM inputs
     - The analysis decides, with a written reason, between a scheduled late
       offset on launch registers that have setup room, a single slower cell
       or a kit hold buffer in place of a chain of buffers (if its pin access
       routes cleanly), and a smaller margin where the sign-off's hold already
       has room.

       Measured: 75 hold buffers (7.7 um2) at the SRAM inputs on release30,
       from 189 (19.3 um2) on release21.
   * - functional hold on short paths
     - A launch cell is sized or given a slower Vt where that costs less than
       a hold buffer.

       Measured: 431 hold buffers (44.0 um2) on functional inputs on
       release30, from 545 (55.6 um2) on release21.
   * - ``recover_power`` and slower Vt
     - ``repair_timing -recover_power`` runs on paths with slack after the
       tree and after the routed-database ECO, with a setup margin kept for
       the ECO rounds, and a slower Vt is taken where the slack allows. Repair
       buffers that the analysis shows to be unneeded are not inserted. Each
       run records what it took.

       Measured: standard-cell leakage 0.219 mW at TT, from 0.295 mW, and
       SLVT 4.6% of cells, from 9.4%. Repair buffers take 693.7 um2, from
       601.5 um2 on release21.
   * - clock gates on flip-flop groups
     - A unit whose registers hold their value in most cycles but sit on an
       ungated leaf net gets a gate behind the ``clock_gate`` wrapper, where
       the analysis shows an enable activity low enough to save power after
       the gate's own.

       Measured: the flip-flops draw 6.55 mW and the clock tree's buffers
       and inverters 6.73 mW at TT on release30, from 9.82 and 8.65 mW on
       release21 (5.2 mW together, against the 5.0 mW expected), with 273
       clock gates in all.
   * - base flow findings of releases 2.0 and 2.1
     - The tree stage's split leaves no driver with far loads, so the
       routed-database ECO splits no net again. The ``mac_clk`` and
       ``ring_clk`` spare flip-flops lie within 40 um of an ungated leaf net
       of their domain (268.5 and 272.3 um on release20). Every standard cell
       lies within 25 um of a free spare of each type, as in release 2.0. The
       retry after DRT-1231 is kept in one place.

       Measured on release30: the ECO rounds split no clock net, the
       ``mac_clk`` and ``ring_clk`` spare flip-flops lie within 7.9 and
       10.3 um of an ungated leaf net of their domain, and every standard
       cell within 23.8 um of a free spare of each type (own spare check).

Layout and release run
----------------------

The floorplan, the SRAM placement, the pins, the power grid and the spare
grid stay those of release 2.0 unless the analysis gives a reason. The flag
adds one flip-flop and about fifteen gates, so the utilization at the
floorplan stays 54% within one point, and the outline stays 200.178 x
299.16 um. With the core's 58,811 um2 at 53% to 55% and the macros'
16,854 um2 taken off, that window holds floorplan cells of 14,316 to
15,492 um2. If the recovery moves the synthesized area out of it, the
outline is derived again at 54% and 1.5:1.

The release run is one ``make signoff`` of the 3.0 commit from a fresh clone
with an empty build folder, started early in a session, and the ``--release``
run after it. No rebuild of release 2.0 or 2.1 is needed. Releases 2.0 and
2.1 are built from their own commits with their own commands (Symi-TSS
releases). The lock's pending list has the one row ``*``, so the project may list
any miss, and it keeps its misses in ``signoff/pending`` alone.


Verification plan
=================

The credit, sequence and context-pipeline rules are model-checked in Murphi
(``make model``). One model covers the messages (descriptors, frames, BB_Credit,
R_RDY, sequence open and close, completions, AXI errors, core and MAC resets),
and one covers the context pipeline cycle by cycle, with its head, next and
tail registers, write queue and forwarding. Symi-TSS models describes both,
their sizes and what they leave out. The message model settled the rules
below, and ``make model-faults`` shows each one failing with its counterexample
when the rule is reverted.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Failure without it
   * - The deficit carried into a visit is less than one maximum frame. The
       model uses frames of one deficit unit and adds the quantum only when
       less than a frame is carried, which is the same rule there.
     - With ``seq_frame_limit`` 1 each visit adds a quantum to a deficit that
       is never spent, and the field overflows on the second visit.
   * - The suspended sequence of an exchange that leaves with error closes
       behind the exchange's decided frames.
     - The error completion is posted, and the OX_ID can be reused, while
       frames of the visit are still at the MAC.
   * - A decision needs a free close-queue entry.
     - Credits return before their entries are retired, and the queue
       overflows while context_update is stalled.
   * - Old R_RDYs after a core reset are dropped on the MAC side, before the
       Gray counter.
     - An R_RDY already in the crossing arrives after the reload, and the
       credit ends one above the initial credit.
   * - After a core reset a port waits for its old frames before it reloads
       its credit.
     - The first new frame exceeds the link partner's BB_Credit.
   * - A MAC reset retires the port's close queue, marking exchanges with
       unreturned frames as link reset.
     - Exchanges with lost frames never complete.

The pipeline model checks the rules of Access rules cycle by cycle. Its fault
switches remove, one at a time, the parking of updates for a pending next, the
update of the retiring write, the register copies, and the hold from the cycle
in which the read is issued.

A Python reference model (``model/tss_model.py``) follows this specification
and the interface. Its own tests (``model/test_tss_model.py``) cover the
formats, the register map, the worked examples of this document and the review
cases. The self-checking SystemVerilog testbench is written
from this specification by an engineer other than the RTL's author. It does not
run the reference model but checks the rules itself: the frame rules of each
exchange, every payload byte against host memory, each completion and refusal,
BB_Credit and the handshakes at the MAC ports, the AXI rules in its slave
model, and register accesses against the register map.

The testbench runs include the sustained workload, which prints
``FIGURE decisions_per_cycle`` and ``FIGURE payload_bytes_per_mac_cycle`` and
gives the activity for power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Bound
   * - ``decisions_per_cycle``
     - window of at least 2,000 core cycles, max_frame 16 bytes, a quantum
       of 512 bytes, 32 active exchanges of at least 4 KB on each port, AXI
       read latency of at least 100 ns, credit and open sequences not
       exhausted
     - at least 1.0
   * - ``payload_bytes_per_mac_cycle``
     - the lower of the two ports over at least 2,000 ``mac_clk`` cycles,
       2,048-byte frames, MAC always ready
     - at least 16.0

The testbench has these runs, each selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - the two figures above, and the known limits printed without a bound
   * - ``reset_each``
     - each reset alone in mid-traffic, and each at its minimum length with
       an access on every port it concerns at the edge where it ends. From
       release 2.1 the run ends with the step ``host_error``: an AXI error
       response sets ``status`` bit 3, completions with status 1, 2 and 4
       leave it clear, a status 3 completion held by ``cpl_ready`` sets it
       only once taken, and it survives later completions and the MAC, ring
       and AXI resets alone in mid-traffic (the AXI reset setting it through
       its status 3 completions) until the core reset clears it, each with a
       read of ``status`` in the first cycle after the reset ends
   * - ``reset_min``
     - the 15 combinations of the four resets at the minimum length, from a
       random state. From release 1.1 the run ends with the step
       ``scan_hold``: with traffic stopped, ``scan_en`` is held at 1 for 703
       ``core_clk`` cycles (the longest chain) and a core reset is applied at
       the start, so its context sweep would write all 256 rows of the eight
       context banks in that window. An
       SRAM access in that window fails the step, and so does a count below
       2,048 over the sweep of the power-up that follows. Traffic then runs
       with the registers and counters checked.
   * - ``reset_sweep``
     - resets started in each cycle of a ring handshake, a FIFO transfer and
       an R_RDY crossing
   * - ``cut_frames``
     - core resets inside frames, and frames unreturned at a core reset. From
       release 1.1 the run ends with the step ``flush_stall``, a mac reset
       while the beat pipelines of both ports wait on a held MAC
   * - ``credit_latency``
     - the credit-to-descriptor bound at the MAC ports. From release 1.1 the
       run ends with the step ``desc_fill``: each MAC in turn holds its
       descriptors while 16-byte frames are decided for its port, so the
       port's descriptor FIFO fills and decisions stop at full, with the
       FIFO's read pointer at a different place in each round; the frames
       must then arrive in order with their payload. From release 2.0 the
       step ``credit_slots`` follows. Both ports wait at credit 0, and each
       of 48 rounds returns one R_RDY to both MACs at the same ``mac_clk``
       edge. Both ports see the credit in the same core cycle, and the port
       whose slot that is decides at once. The two descriptors must arrive
       at most one ``mac_clk`` cycle apart, and each port's descriptor must
       come first in at least one round
   * - ``lists``
     - lists of one to three exchanges, R_RDY delay swept over a rotation,
       an xid reused on the other port
   * - ``addresses``
     - page offsets and lengths at the limits, refused descriptors. From
       release 1.1 the run ends with the step ``address_range``: exchanges
       that end exactly at 2^40 (4,160 bytes across a 4 KB page, 64 bytes, and
       1,048,576 bytes), each with its last beat read at 2^40 - 32, and
       descriptors that end 64 bytes and one byte past 2^40, refused with
       status 2, one of them while its OX_ID is live
   * - ``axi_errors``
     - error responses, and reads outstanding at a core reset
   * - ``chunks``
     - a visit suspended by passes and resumed, part-used chunks, passes in
       mid-visit, OX_IDs in one plain bank, one port at full rate with its
       contexts in one bank. From release 2.0 the step ``ar_turns`` follows.
       Each port has four exchanges whose next visits need 16 chunks, and
       ``axi_arready`` is held low and then raised for one cycle every 48
       cycles, so both walkers wait with a read each time the AR register
       empties. The 23 ARs after the first must alternate between the ports.
       The run ends with the step ``walker_pause``. Port 1 gets four
       exchanges of 4,096 bytes, an initial credit of 6 and visits of 512
       bytes, and its R_RDYs are held, so it waits at credit 0 with every
       next visit staged while port 0 is idle. Over a window of 4,096 core
       cycles without traffic at any port, the SRAM access count must stay
       within the bound of Walker, 2,048 + 65, and must exceed the 2,048
       slot reads, since the walker's laps go on
   * - ``random``
     - the register map, ring packets and random traffic

Two checks of the ``chunks`` run go beyond the frame rules. In the first, the
AXI reads for the second half of an eight-frame visit are answered 1,500
cycles late, so the exchange passes after four frames while two other
exchanges send whole visits. The run prints how many visits resumed and fails
when none did, when a resumed sequence does not go on with its SEQ_ID and the
next SEQ_CNT, when a sequence is not exactly the eight frames of its quantum
(a quantum added at a pass, or a deficit that left its 11 bits, would change
that count), or when fewer than three other sequences came in between, which
would mean fewer than two passes. In the second, port 1 is idle and port 0 has 16
exchanges in one context bank, while descriptors that name them are refused as
live and keep the intake reading that bank. Port 0 then reads only in its own
slots, so by the access rules a shared-lane read is served in the next cycle
and a queued write in a cycle that no one asks for. No read of port 0 is
refused, and the port must decide in every slot, at least 0.4995 decisions per
core cycle over 8,000 cycles.

Reset tests
-----------

Each reset requirement has its runs in the table below. Every reset in these
steps lasts 80 ns, the minimum length, unless the table says otherwise, and
starts half a clock period away from the edges of its own clock, so that the
edge at which the domain leaves reset is known to the testbench. In every run
the MAC and AXI models flag a valid during a MAC or AXI reset, a new descriptor
or AR while the core is in reset, and a frame sent without BB_Credit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Requirement
     - Run and step
     - Checked
   * - Each reset alone in mid-traffic
     - ``reset_each``, first five steps
     - A ring reset inside a ring write leaves the registers, and the write
       either takes effect or not. A MAC reset with every credit's frame
       unreturned, and again with ``cpl_ready`` held low, ends every exchange
       and reloads the credit. A core reset with frames unreturned and a
       descriptor waiting discards the live exchanges, answers ring accesses
       busy, and takes the same OX_IDs again. An AXI reset with reads
       outstanding ends their exchanges with status 3.
   * - An access in the first cycle after each reset ends
     - ``reset_each``, steps six to nine
     - Ring reset: a header that reaches the node at the edge that ends the
       reset is answered. MAC reset: no valid at the three edges that end the
       reset, and the first descriptor after the flush is taken with the MAC
       ready. AXI reset: ``axi_arvalid`` and ``axi_rready`` low at those
       edges, the first AR taken and its first beat taken when offered. Core
       reset: a ring read that passes the node during the reset answers busy
       with data 0, an R beat of an outstanding read at the edge that ends it
       is taken and discarded, an old frame's R_RDY at the next ``mac_clk``
       edge is dropped (credit at rest equals ``initial_credit``), a header
       at the next ``ring_clk`` edge reads the reset value, and the waiting
       descriptor is taken in the first cycle of ``cmd_ready``.
   * - ``host_error`` under each reset alone (from release 2.1)
     - ``reset_each``, step ``host_error``
     - The flag stays set through a MAC, a ring and an AXI reset in
       mid-traffic and reads 1 in the first cycle after each ends, the AXI
       reset setting it again through its status 3 completions. A core reset
       clears it, and it reads 0 in the first cycle after that reset ends.
   * - Each reset at its minimum length, alone and together, from a random
       state
     - ``reset_min``
     - Each of the 15 combinations of the four resets once, in mid-traffic
       with random port settings, MAC and AXI timing, and a ring access in
       flight in half of them. After each, both ports' registers, credit at
       rest and counters are read back and new traffic completes.
   * - A reset in each cycle of a ring handshake
     - ``reset_sweep``, ring steps
     - Ring and core resets from 0 to 115 ns after a write's header in 5 ns
       steps (two a ``ring_clk`` cycle), then core resets in 44 steps of one
       ``core_clk`` cycle over the 15 to 70 ns in which the request and answer
       are in ``core_clk``. An ok answer carries the written value and a busy
       one data 0, and the register then reads the value that the reset
       leaves.
   * - A reset in each cycle of a FIFO transfer
     - ``reset_sweep``, FIFO steps
     - Core and MAC resets in 48 steps of one ``core_clk`` cycle from a
       chunk's last AXI beat until the payload FIFO's read pointer is back in
       ``core_clk`` (about 57 ns), across the decision, the FIFO writes and
       the beats at the MAC. Cut frames end with filler and abort, and every
       exchange completes.
   * - A reset in each cycle of the R_RDY count crossing
     - ``reset_sweep``, R_RDY steps
     - Core and MAC resets in 14 steps of one ``core_clk`` cycle from one
       ``mac_clk`` cycle before an R_RDY pulse to 15 ns after it, past the
       cycle in which the picker takes the credit up (about 9 ns). Credit at
       rest equals ``initial_credit`` on both ports, and each exchange ends
       with the status of Each reset alone.
   * - Frames cut by a core reset, and R_RDYs of old frames
     - ``cut_frames``
     - Core resets of 100 ns with a frame stopped before its first beat and
       after beats 1, 64 and 127 on port 0, and at two of those points on
       port 1, with the next descriptor offered behind the cut frame. Late
       R_RDYs of frames unreturned at a core reset.
   * - Reads outstanding at a core reset
     - ``axi_errors``
     - A slow slave still owes reads at a core reset while new exchanges
       take the chunks.
   * - No unknown control output after reset
     - four-state simulation (``make own-checks``)
     - The synthesized netlist in Icarus from an unknown state, SRAMs
       included, with every reset at its minimum length.

The testbench runs on the RTL and on the final netlist. Because the netlist
simulation has no cell delays, a crossing resolves there exactly as in the
RTL, and the synchronizers' late case (a domain that leaves reset one edge
later) is not simulated.

Each finding of the design review has its run in Symi-TSS design review. Sign-off covers the
testbench on RTL and netlists, coverage, mutants, equivalence, clock-domain
crossings, timing in both modes at SS and FF, the layout checks and IR drop.
The project's scripts cover a scan shift simulation through every chain, a
short four-state simulation with no unknown control output after reset, and
the targets that sign-off does not measure. From release 3.0 the formal proof
of the enables covers the SRAM clock enables (Memories).
