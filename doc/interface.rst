==================
Symi-TSS interface
==================

The block takes read-command descriptors from the front-end processor and
answers each with one completion. It reads payload from host memory as an
AXI4 read master, sends frames to two MACs and takes R_RDY returns from them,
and exposes its registers on a register ring. All ports are sampled on the
rising edge of their clock. On the valid/ready channels a transfer takes place in
a cycle in which valid and ready are both high, and the block holds valid and
data stable from the cycle valid rises until the transfer. The internal rules
behind what is seen here are in Symi-TSS specification.


Ports
=====

The module ``tss`` has two parameters. ``FIFO_DEPTH`` is the depth of each
MAC-side FIFO (6 to 10 accepted, 6 as built), and ``SCAN_CHAINS`` is the number
of scan chains (24). Input and output delays are given in Symi-TSS
integration, Port budgets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Description
   * - ``core_clk``
     - in
     - 1
     - 800 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - reset of the AXI read port, active low, asynchronous to ``core_clk``
   * - ``mac_clk``
     - in
     - 1
     - 450 MHz MAC clock, asynchronous to the others
   * - ``mac_rst_n``
     - in
     - 1
     - MAC-side reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 100 MHz ring clock, asynchronous to the others
   * - ``ring_rst_n``
     - in
     - 1
     - ring node reset, active low

West edge, ``core_clk``
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``cmd_ready``
     - out
     - 1
     - the block takes the descriptor
   * - ``cmd_data``
     - in
     - 128
     - read-command descriptor
   * - ``cpl_valid``
     - out
     - 1
     - a completion is offered
   * - ``cpl_ready``
     - in
     - 1
     - the front-end processor takes the completion
   * - ``cpl_data``
     - out
     - 64
     - completion
   * - ``axi_arvalid``
     - out
     - 1
     - AR channel valid
   * - ``axi_arready``
     - in
     - 1
     - AR channel ready
   * - ``axi_arid``
     - out
     - 5
     - chunk number, 0 to 31
   * - ``axi_araddr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one, 0 to 15
   * - ``axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - R channel valid
   * - ``axi_rready``
     - out
     - 1
     - R channel ready
   * - ``axi_rid``
     - in
     - 5
     - ID of the beat
   * - ``axi_rdata``
     - in
     - 256
     - read data, byte 0 in bits 7:0
   * - ``axi_rresp``
     - in
     - 2
     - 0 OKAY; any other value is a host read error
   * - ``axi_rlast``
     - in
     - 1
     - last beat of a burst

East edge, ``mac_clk``
----------------------

Each port N (0 or 1) has the following signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Description
   * - ``macN_desc_valid``
     - out
     - 1
     - a frame descriptor is offered
   * - ``macN_desc_ready``
     - in
     - 1
     - the MAC takes the descriptor
   * - ``macN_desc_data``
     - out
     - 64
     - frame descriptor
   * - ``macN_data_valid``
     - out
     - 1
     - a payload beat is offered
   * - ``macN_data_ready``
     - in
     - 1
     - the MAC takes the beat
   * - ``macN_data``
     - out
     - 128
     - payload beat, byte 0 in bits 7:0
   * - ``macN_data_last``
     - out
     - 1
     - last beat of a frame
   * - ``macN_data_abort``
     - out
     - 1
     - with ``macN_data_last``, the frame was cut by a core reset
   * - ``macN_rrdy``
     - in
     - 1
     - one credit returned for each cycle high

North edge, ``ring_clk``
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Description
   * - ``ring_in_data``
     - in
     - 16
     - ring word from the upstream node
   * - ``ring_in_frame``
     - in
     - 1
     - the word is a packet header
   * - ``ring_out_data``
     - out
     - 16
     - ring word to the downstream node
   * - ``ring_out_frame``
     - out
     - 1
     - the outgoing word is a packet header
   * - ``ring_node_id``
     - in
     - 6
     - this node's address, a static strap

South edge, scan
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate and the hold of
       every SRAM
   * - ``scan_mode``
     - in
     - 1
     - static, 1 in test
   * - ``scan_in``
     - in
     - 24
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - chain outputs, tied low until the chains are stitched

In ``func``, ``scan_en`` and ``scan_mode`` are 0. While ``scan_en`` is 1, no
SRAM is read or written. Capture cycles (``scan_en`` 0) do reach the SRAMs, so
after a scan test the block is reset as at power-up. Release 1.0 reads and
writes the SRAMs in shift too, and release 1.1 adds the hold to save shift
power.


Read commands and completions
=============================

Read-command descriptor
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Rule
   * - 15:0
     - OX_ID
     - the exchange is named by OX_ID[10:0]
   * - 16
     - port
     - 0 or 1
   * - 20:17
     - weight
     - 1 to 15
   * - 23:21
     - reserved
     - 0
   * - 63:24
     - host address
     - address of the first byte, bits 5:0 zero (64-byte aligned), and host
       address plus length at most 2^40
   * - 84:64
     - length
     - bytes, 1 to 1,048,576
   * - 127:85
     - reserved
     - 0

Every descriptor that is taken is answered by one completion. A
descriptor with weight 0, a reserved bit set, a host address that is not
64-byte aligned, a length outside 1 to 1,048,576, or a host address plus
length above 2^40 is refused with status 2. An exchange may end exactly at
2^40 (0xFF_FFFF_FFC0 with 64 bytes is taken, with 128 bytes refused). The
last rule is new in release 1.1, because release 1.0 takes such a descriptor
and its reads wrap to address 0.
A descriptor with good fields whose OX_ID[10:0] names a live exchange is
refused with status 1, and the live exchange goes on unaffected. When both
apply, the status is 2. Any other descriptor becomes a live exchange on its
port. An exchange is live from the cycle in which its descriptor is taken
until its completion is queued, which is no later than the cycle in which the
completion is taken.

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Content
   * - 15:0
     - OX_ID
     - as in the descriptor
   * - 16
     - port
     - as in the descriptor
   * - 19:17
     - status
     - see below
   * - 23:20
     - reserved
     - 0
   * - 44:24
     - bytes
     - bytes decided for the exchange, the full length (up to 1,048,576) for
       status 0 and 0 for a refusal
   * - 52:45
     - SEQ_ID
     - of the exchange's last sequence, 0 if it had none
   * - 63:53
     - reserved
     - 0

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - done: every byte was sent and every sequence closed
   * - 1
     - refused: the context is live
   * - 2
     - refused: bad descriptor
   * - 3
     - host read error: an AXI read of the exchange returned a response other
       than OKAY
   * - 4
     - link reset: frames of the exchange were lost to ``mac_rst_n``

SEQ_ID 0 has two meanings, because SEQ_IDs count modulo 256. An exchange that
sent no frame has SEQ_ID 0 and bytes 0, and one whose last sequence was its
256th (a 1 MiB exchange in 512 visits of one 2,048-byte frame, for example)
has SEQ_ID 0 and bytes above 0. A sequence opens only with a frame, so the
bytes field tells the two apart.

A completion with status 0, 3 or 4 is posted only after every frame decided
for the exchange has returned its R_RDY or been lost to ``mac_rst_n``, and
after the block has read the payload of each of those frames from its buffer
(or dropped it, for a lost frame). An R_RDY may come back as soon as the MAC
takes the descriptor, before the beats have been read, and the completion then
waits for the reads.
Completions of different exchanges, refusals included, come in any order.


MAC ports
=========

Frame descriptor
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Content
   * - 15:0
     - OX_ID
     - of the exchange
   * - 23:16
     - SEQ_ID
     - the sequence; the first sequence of an exchange is 1, then modulo 256
   * - 31:24
     - SEQ_CNT
     - 0 for the first frame of each sequence, then up by one per frame
   * - 51:32
     - RO
     - relative offset of the frame's first byte
   * - 62:52
     - length minus one
     - payload length of 1 to 2,048 bytes
   * - 63
     - last
     - last frame of the sequence

A frame's payload is ``ceil(length / 16)`` beats on ``macN_data``. Beat i
carries exchange bytes ``RO + 16i`` to ``RO + 16i + 15``, with the first in bits
7:0, and bytes past the frame's length in its last beat are undefined.
``macN_data_last`` marks the last beat of each frame.

The descriptor and data channels are separate valid/ready channels that carry
frames in the same order. The beats of a frame are offered only after the MAC
has taken its descriptor, and a frame counts as sent when the MAC takes its
descriptor. The link partner returns one R_RDY per frame sent, in frame
order, as one cycle of ``macN_rrdy`` high for each credit. An R_RDY while no
frame of the port is in flight is ignored.

When a port has run out of credit and its head exchange is eligible, the
next descriptor is offered at most 30.8 ns (14 ``core_clk`` plus 6 ``mac_clk``
cycles) after the R_RDY that returns a credit.

Frames on a port follow these rules, which the testbench checks for each
exchange:

* Frames of one exchange go out in RO order, without gap or overlap, starting
  at RO 0 and ending at the exchange's length.
* Each frame is ``min(max_frame, bytes left)`` long.
* The sequences of an exchange have SEQ_IDs 1, 2, 3 and so on modulo 256, and
  each sequence's frames carry SEQ_CNT 0, 1, 2 and so on, the last one with
  last set. A sequence has at most ``seq_frame_limit`` frames.
* A sequence is open from its first frame until the R_RDY for its last frame
  returns, and a new sequence starts only while the exchange has fewer than
  ``open_limit`` sequences open.
* The number of frames sent on a port and not yet returned does not exceed the
  ``initial_credit`` loaded at the port's last credit reload.

Cut frames
----------

A core reset flushes the MAC FIFOs. A frame whose descriptor is offered or
has been taken when the core reset arrives is completed by the MAC side. A
descriptor still offered stays valid until it is taken. A beat already offered
at the core reset stays offered unchanged, and the frame's beats that have not
yet been offered are filler with undefined data, up to the descriptor's beat
count. The last beat carries ``macN_data_last`` and ``macN_data_abort``
together, and no other beat carries ``macN_data_abort``. Such a frame counts as
sent and gets its R_RDY like any other, and the block drops that R_RDY, so it
returns no credit.

After the core reset the port is enabled when every frame that the MAC took
before or during the reset has returned its R_RDY, and no descriptor from
before the reset is still offered.


AXI read master
===============

Each read fetches one chunk of an exchange. ``axi_arid`` is the chunk number,
and an ID is used for a new read only after the old read's ``axi_rlast`` beat
has been taken or ``axi_rst_n`` has ended the read, so each ID has at most one
read outstanding. ``axi_araddr`` is
32-byte aligned, ``axi_arsize`` is 5, ``axi_arburst`` is INCR and
``axi_arlen`` is 0 to 15. No burst crosses a 512-byte boundary, and no burst
reads a beat that holds none of the exchange's bytes. The slave returns
``axi_arlen + 1`` beats with ``axi_rlast`` on the last. Beats of different IDs
may interleave.

``axi_rresp`` is taken from each beat. A value other than OKAY (0) ends the
exchange with status 3, after the frames already decided have been sent and
their sequences have closed.

A chunk whose bytes the exchange no longer needs from that read, because a
visit ended before them, the exchange stopped with an error or the port's
staging restarted, is released while its read is still running. The
beats of that read are discarded, and a response other than OKAY on them is
ignored, because the exchange may already have completed and its OX_ID may
have been reused. The bytes are read again when the exchange needs them, and
a real fault shows then.


Register ring
=============

The ring carries 17-bit words (``ring_*_data`` and ``ring_*_frame``). Each
word leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives on
``ring_in``, and the node changes only words 8 and 9 of a packet addressed to
it. A packet is 10 words long, and word 0, its header, is the only one with
the frame bit set.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - header: bits 15:10 node, bit 9 write (1) or read (0), bit 8 reserved
       (0), bits 7:0 register address
   * - 1
     - write data, ignored for a read
   * - 2 to 7
     - padding, forwarded unchanged
   * - 8
     - response data, sent as 0
   * - 9
     - response status in bits 1:0 (bits 15:2 are 0), sent as 0

The node whose ``ring_node_id`` equals the header's node field writes words 8
and 9. Other nodes forward the packet unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Status
     - Meaning
     - Word 8
   * - 0
     - no node answered
     - 0
   * - 1
     - done
     - the register's value for a read, the value written for a write
   * - 2
     - busy: the core was in reset, or the access did not finish in time
     - 0
   * - 3
     - bad address, reserved header bit set, write to a read-only register,
       or a value that the register does not accept
     - 0 for a bad address or header, else the register's unchanged value

A header that arrives while a packet is still open (fewer than 10 words
received) starts a new packet, and the old one gets no response.


Register map
============

All registers are 16 bits wide and live in ``core_clk``, one copy each. Port 0's
registers start at 0x10 and port 1's at 0x20. Addresses not listed answer with
status 3.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Content and rule
   * - 0x00
     - ``id``
     - RO
     - 0x7551
     - block identifier
   * - 0x01
     - ``status``
     - RO
     - 0
     - bit 0 context sweep done, bit 1 port 0 enabled, bit 2 port 1 enabled,
       bit 3 ``host_error`` (from release 2.1), bits 15:4 read 0.
       ``host_error`` is set by a completion with status 3, in the cycle in
       which ``errors`` counts it. It stays set over later completions and
       every reset but the core reset, which clears it
   * - base + 0
     - ``quantum_unit``
     - RW
     - 2048
     - bytes; a multiple of 16, 512 to 2,048 and at least ``max_frame``
   * - base + 1
     - ``max_frame``
     - RW
     - 2048
     - bytes; a multiple of 16, 16 to 2,048 and at most ``quantum_unit``
   * - base + 2
     - ``open_limit``
     - RW
     - 3
     - open sequences per exchange, 1 to 3
   * - base + 3
     - ``seq_frame_limit``
     - RW
     - 256
     - frames per sequence, 1 to 256
   * - base + 4
     - ``initial_credit``
     - RW
     - 8
     - 1 to 32, loaded into the credit counter at each reload
   * - base + 5
     - ``credit``
     - RO
     - 0
     - the port's BB_Credit now
   * - base + 6
     - ``frames_lo``
     - RO
     - 0
     - frames decided on the port, bits 15:0
   * - base + 7
     - ``frames_hi``
     - RO
     - 0
     - frames decided on the port, bits 31:16
   * - base + 8
     - ``completions``
     - RO
     - 0
     - completions with status 0 on the port, modulo 65,536
   * - base + 9
     - ``errors``
     - RO
     - 0
     - completions with any other status on the port, refusals included,
       modulo 65,536

A write of a value outside a register's rule leaves the register unchanged and
answers status 3. The quantum of an exchange is its weight times
``quantum_unit``. A port is enabled when its MAC side is out of reset and
flushed, and, after a core reset, when every frame that the MAC took before or
during the reset has returned its R_RDY (see Cut frames). The credit is
reloaded from ``initial_credit`` when a port becomes enabled.

``completions`` and ``errors`` count a completion one cycle after it is taken
at the completion port. ``frames_lo`` and ``frames_hi`` are read by two
accesses, so the pair is not read atomically. Software reads ``frames_hi``,
``frames_lo`` and ``frames_hi`` again, and repeats when the two high halves
differ.


Resets at the ports
===================

While the logic behind a port is in reset, the port accepts no transfer. The
specification gives each reset's effect inside the block and its minimum
length of 8 ``ring_clk`` cycles (Symi-TSS specification, Clocks, resets and
modes).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After it ends
   * - ``core_rst_n``
     - ``cmd_ready``, ``cpl_valid`` low. No new AR; an AR already offered
       stays valid until taken, and beats of reads outstanding at the reset
       are taken and discarded. No new frame on the MAC ports; a cut frame is
       completed as above. Ring accesses answer busy.
     - ``cmd_ready`` stays low for the 256-cycle context sweep. Each port
       decides no frame until it is enabled. Registers hold their reset
       values, and ``host_error`` is 0. No completion is posted for an
       exchange that was live at the reset.
   * - ``mac_rst_n``
     - ``macN_desc_valid``, ``macN_data_valid`` low on both ports;
       ``macN_rrdy`` ignored.
     - Each port is enabled again, with credit from ``initial_credit``,
       after the flush and once the block has dropped the payload of every
       lost frame of the port. Frames decided before the reset are never
       sent, including those that had not yet reached the FIFOs. Exchanges that
       lost frames complete with status 4. Registers and ``host_error`` are
       unchanged.
   * - ``ring_rst_n``
     - ``ring_out_frame`` and ``ring_out_data`` are 0; incoming words are
       dropped.
     - A packet whose header arrives after the node leaves reset is served.
       Registers and ``host_error`` are unchanged.
   * - ``axi_rst_n``
     - ``axi_arvalid`` and ``axi_rready`` low, so an AR not yet taken is
       withdrawn. No new AR.
     - No read is outstanding. Each read that was outstanding at the reset,
       the withdrawn AR included, ended as a host read error, and its
       exchange completes with status 3 after its decided frames. The
       exceptions are a read whose last beat had been taken before the
       reset, which completed normally, a read for a released chunk (see AXI
       read master) and a read left over from a core reset.
       ``host_error`` is not cleared, and the first of these status 3
       completions taken at the port sets it.

A domain enters reset within four rising edges of its clock after its raw
reset falls, and a transfer before then is taken as usual. It leaves reset on
the third rising edge of its clock that samples its raw reset high, or the
fourth when the synchronizer resolves late, and a port takes a transfer from
that edge on. In the testbench, an access offered in the first cycle after a
reset ends is taken at that edge at the earliest.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one exchange,
bank, chunk or register, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Place
     - Requests
     - Outcome
   * - exchange
     - two descriptors with the same OX_ID[10:0]
     - the first becomes live, the second is refused with status 1
   * - exchange
     - a descriptor for an OX_ID[10:0] whose exchange is ending
     - refused with status 1 while a frame of the old exchange has neither
       returned its R_RDY nor been lost to ``mac_rst_n``, or its payload has
       been neither read from the buffer nor dropped (see Completion); refused
       or live (order free) from then up to the cycle in which the old
       completion is taken; live after that
   * - exchange
     - an R_RDY that closes a sequence while the picker reads or holds the
       exchange
     - both take effect; the close is not lost
   * - exchange
     - a host read error while frames of the exchange are decided and not yet
       sent
     - the decided frames are sent with correct payload, no further frame is
       decided, completion status 3 after the last sequence closes
   * - exchange
     - a host read error and a link reset on one exchange
     - one completion, with the status of the error recorded first; 3 or 4
       (order free) when both arrive in one cycle
   * - exchange
     - ``mac_rst_n`` within a few cycles after the R_RDY of the exchange's
       last frame
     - status 0 or 4 (order free); an R_RDY still crossing into the core is
       lost with the reset
   * - exchange
     - ``core_rst_n`` while frames of the exchange are in flight
     - the exchange is dropped without completion; its R_RDYs are discarded
   * - exchange
     - a pass while a visit is running
     - the visit is suspended and resumes with the same SEQ_ID, the next
       SEQ_CNT and its remaining deficit
   * - context bank
     - picker, walker, sequence-close and intake accesses in one cycle
     - served one at a time; no access is lost and none waits without bound;
       only timing is visible at the ports
   * - chunk
     - R beats for a chunk released while its read runs
     - discarded, an error response on them ignored; the chunk and its ID
       are free after the last beat
   * - chunk
     - R beats of a read outstanding at a core reset
     - discarded; the chunk's ID is not reused before the last beat
   * - AXI read address
     - both ports' walkers with a read each when the AR register empties
     - taken in turn: after every read that enters the AR register, contested
       or not, the other port's walker goes first, so a port's read never
       waits for more than one read of the other port
   * - payload bank
     - frame issue reads and an AXI write
     - reads first; the write waits in the R skid buffer, and ``axi_rready``
       falls while the buffer is full
   * - credit counter
     - an R_RDY return and a decision in one cycle
     - both apply
   * - ``initial_credit``
     - a ring write and a credit reload
     - the reload uses the old or the new value (order free); a write whose
       response has returned is used by all later reloads
   * - limits and quantum
     - a ring write and a running visit
     - visits that start after the write's response has returned use the new
       value; frames of a visit running at the write may use either (order
       free)
   * - ``max_frame``
     - a ring write that raises it while a visit is suspended
     - when the visit resumes with less deficit than one new frame, the frame
       is still sent as the last of its sequence, and the deficit becomes 0
   * - ``max_frame``, ``quantum_unit``, ``seq_frame_limit``
     - an accepted ring write of one of them, in any state of the port
     - the port's staging restarts (Symi-TSS specification, Staging and
       release). The port decides no frame until the payload of the frames
       decided before the write has been read. The bytes that it had
       fetched for frames not yet decided are read again from host memory as
       the exchanges need them. Every exchange is still sent in full and
       completed once such writes stop. While they follow each other closer
       than the restart takes (about 200 ns at 100 ns of AXI latency), the
       port decides nothing. The 30.8 ns bound of MAC ports does not hold
       while a restart lasts
   * - counters
     - a ring read and an increment in the same cycle
     - the value before or after the increment (order free)
   * - ``status`` bit 3
     - a ring read and the completion event that sets ``host_error`` in the
       same cycle
     - 0 or 1 (order free); a read whose request reaches the registers
       after that cycle returns 1
   * - register
     - ``ring_rst_n`` during a ring access
     - no response; a write takes effect or not (order free); the next
       access is served in full
   * - register
     - ``core_rst_n`` during a ring access
     - status 2 when the reset meets the access before its response; after
       the reset the register holds its reset value
   * - register file
     - two ring packets
     - served one at a time in ring order; a header within an open packet
       ends the old packet without response, a write in the old packet takes
       effect or not (order free), and the new packet is answered as if it had
       come alone
   * - completions
     - completions of different exchanges
     - any order (order free)
   * - MAC port
     - frames of different exchanges
     - order set by the schedule; the frame rules above hold for each
       exchange
