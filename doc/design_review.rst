=======================
Symi-TSS design review
=======================

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. They worked concrete cases through the plan
and recomputed its budgets, and reported only faults they could show. The first
review found R1 to R13. A second review of the corrected plan found S1 to S6.
The plan of release 1.1, a functional ECO on the release 1.0 layout, was
reviewed the same way against the landed design and found E1 to E5. The plan
of release 2.0, a respin from RTL with spare cells, was reviewed against the
requirements, the landed scripts and the run records and found B1 to B7. The
plan of release 2.1, a metal-only ECO on the release 2.0 layout, was reviewed
the same way against the landed RTL, scripts and run records and found C1 to
C6. The plan of release 3.0, a respin from RTL that recovers power and area,
was reviewed against the landed RTL, scripts, Liberty views and run records
and found D1 to D8. The mends of five faults seen at the ports of the
release 3.0 RTL changed the rules of completion, error release, staging, the
AXI read turn and the register ring, and were reviewed the same way against
the landed RTL, reference model and specification, which found F1 to F3.
Every fix below is part of Symi-TSS specification and
Symi-TSS interface. A covering run marked open has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - serious
     - Port 0 holds only A and B with one-frame visits. The read of B's link
       returns the stored copy of A, older than the one in the head register,
       so A repeats RO 0x100 with SEQ_ID 7 and its open count underflows. A
       list of one fails the same way.
     - A read of an exchange that another register holds takes the register
       copy, and an exchange held twice gets every update in both copies.
     - ``test=lists`` (lists of one, two and three exchanges, each frame
       checked against the frame rules and its payload against host memory);
       Murphi pipeline model at list lengths 1 to 3.
   * - R2
     - serious
     - Open limit 1. The read of C is issued at t, an R_RDY closes C's
       sequence at t+1, and its write is queued only at t+2. The picker
       captures C with one sequence open and writes it back over the close, so
       C passes for ever.
     - An exchange is held from the cycle its read is issued, and updates
       aimed at it are parked and merged when the data is captured.
     - ``test=lists`` (eight exchanges at open limit 1 with the R_RDY delay
       swept over one list rotation); Murphi pipeline model with a close in
       every cycle of the read.
   * - R3
     - serious
     - With two-frame visits the walker adds staged bytes to a host address
       that the picker has already advanced, so 4 KB of a 16 KB exchange is
       never fetched or fetched twice. A reused xid takes port 0's walker into
       port 1's list.
     - Chunks keep their relative offset. The next fetch starts at the end of
       the last staged chunk or at RO, taken from the picker's registers for a
       held exchange, as are links. The host address field never changes. A
       context not active on the walker's port sends it back to the head.
     - ``test=lists`` (two-frame visits, and an xid reused on the other port
       during a long visit), with the payload of every frame checked.
   * - R4
     - serious
     - 32 exchanges a port with a 16-byte quantum and 16-byte frames: each
       staged exchange ties up a 512-byte chunk for 32 rounds, so half the
       exchanges are staged and the picker makes 0.5 decisions per cycle.
     - quantum_unit is at least 512 bytes and at least max_frame, so a visit
       uses a whole chunk. The rate is defined for the stated workload.
       Sub-chunk exchanges and exchanges at their open limit are known limits.
       A payload pool managed in beats was not taken, because the requirements
       fix 512-byte chunks.
     - ``test=workload`` prints ``decisions_per_cycle`` (at least 1.0) and
       the rates with sub-chunk exchanges and with exchanges at their open
       limit.
   * - R5
     - serious
     - An exchange at 0x1_2345_6F00 is fetched as a 16-beat burst across
       0x1_2345_7000, which AXI4 forbids. A 1-byte exchange at 0x...FFE0 reads
       480 bytes of the next page, which may return DECERR, and there was no
       rule for an AXI error.
     - Chunks follow 512-byte host boundaries, ``axi_arlen`` is trimmed, no
       burst reads a beat past the one that holds the exchange's last byte, and
       an error response ends the exchange with status 3.
     - ``test=addresses`` (page offsets 0xF00, 0xFC0 and 0xFFC0 with lengths
       1 and 4,097, a 1,048,576-byte exchange at 0xFFC0, misaligned addresses
       refused), with the AXI
       slave model asserting no 4 KB crossing and no read past the last beat;
       ``test=axi_errors`` (SLVERR and DECERR).
   * - R6
     - serious
     - The context SRAMs keep their contents through reset. Simulated from
       all ones every state reads 3, so the first descriptor is refused, and a
       core reset in mid-traffic leaves contexts active on no list.
     - After a core reset a sweep writes idle into every row of the eight
       banks (256 cycles), with ``cmd_ready`` low until it ends.
     - ``test=reset_each`` (a descriptor waiting through a mid-traffic core
       reset is taken in the first cycle of ``cmd_ready``, and the same
       OX_IDs are posted again); the four-state simulation, in which the
       SRAMs start unknown.
   * - R7
     - serious
     - Initial credit 8, eight frames decided, R_RDY count 37. A MAC reset
       flushes the frames, whose R_RDYs never come, so the credit stays 0.
       Reading the counter's reset as a count (0x37 to 0) gives up to 219
       false credits.
     - R_RDY counters are flushed on both sides with the FIFOs; the core
       ignores them until the flush ends and reloads the initial credit;
       exchanges with unreturned frames complete with status 4.
     - ``test=reset_each`` (``mac_rst_n`` alone with every credit's frame
       unreturned, ``core_rst_n`` alone with frames unreturned, an old
       frame's R_RDY in the first ``mac_clk`` cycle after a core reset);
       ``test=reset_sweep`` (core and MAC resets in each core cycle of an
       R_RDY crossing, credit at rest checked), with the MAC model flagging a
       frame sent without credit.
   * - R8
     - serious
     - The MAC has taken 40 beats of a 128-beat frame when a core reset
       flushes the payload FIFO. The next frame's beats are taken as the rest
       of the first, and every later frame carries its successor's payload.
     - The MAC side counts beats against each descriptor and ends a cut frame
       with filler beats, ``macN_data_last`` and ``macN_data_abort``. The
       core writes nothing into the FIFOs until the cut frame is closed.
     - ``test=cut_frames`` (core reset in a frame, then the same OX_ID
       again); ``test=reset_sweep`` (core and MAC resets in each core cycle
       of a FIFO transfer), with the MAC model checking beat counts and
       abort.
   * - R9
     - serious
     - With the registers in ``ring_clk`` and copies in ``core_clk``, a core
       reset returns the copy of initial credit to its reset value while the
       ring still reads 16. With a reset value of 0 the port never decides.
     - Registers and counters live only in ``core_clk``; the ring node
       carries each access over a handshake and answers busy while the core
       is in reset.
     - ``test=reset_sweep`` (ring or core reset swept across the ring
       handshake, the core reset in each core cycle of it, then a full
       access); ``test=reset_each`` (ring reset in a ring write, ring reads
       during and right after a core reset); ``test=reset_min`` (registers
       read back after each of the 15 reset combinations); ``test=random``
       (register map read back).
   * - R10
     - minor
     - A 1,048,576-byte exchange stores 0 in a 20-bit remaining-bytes field
       and completes with no data.
     - Remaining bytes has 21 bits; the host address is 64-byte aligned to
       make room.
     - ``test=addresses`` (a 1,048,576-byte exchange).
   * - R11
     - serious
     - With 4,000 to 5,000 um2 of cells the 54% outline is 160 to 164 um wide,
       while six macros with 20 um channels need 160.3 um.
     - The channel width comes from the pin escape and the first global
       route, other halos stay small, and a tight fit changes the macro
       arrangement, not the utilization.
     - The floorplan check in CI (keep-outs, gaps, pin sides) and a global
       route without overflow at the channel mouths.
   * - R12
     - serious
     - The 3% IR limit applies to the block, while the chip's grid adds 1.3
       to 2.7% of its own, so SRAM pins inside the chip could see more
       than 3%.
     - No change to the limit: 3% per rail is the block's requirement,
       measured from its M9 pins. Symi-TSS integration states the block's own
       drop, to which the chip adds its grid's.
     - The sign-off IR check at 3%; the figure in Symi-TSS integration.
   * - R13
     - minor
     - A cell ceiling of 100,000 lets the size check pass up to 150,000
       synthesized cells, about five times what the units need.
     - No change: the ceiling is twice the estimate because synthesis
       settings alone move the count by half. Size is held by the outline
       goal from RTL freeze and the cell count recorded at each synthesis.
     - Size check at the first synthesis; cell count in runs/ (109,157 in
       run flow_r1).
   * - S1
     - serious
     - Visits that end in the middle of a chunk leave part-used chunks
       waiting for the exchange's next turn. Sixteen of them fill the port's
       share of the buffer, the walker stops, and the port hangs.
     - A visit end frees the exchange's chunks that start at or beyond the
       new RO and cuts the chunk holding it to end there; the next fetch
       starts at RO.
     - ``test=chunks`` (32 exchanges of 2,560 bytes on port 0 that start 64
       bytes into a block, with one 2,048-byte frame a visit, so every frame
       crosses chunk ends and each first visit ends 64 bytes into a chunk); the
       reference model's case with 48-byte frames and ``seq_frame_limit`` 8.
       Frames of 16 bytes from a 64-byte offset never cross a chunk end and
       do not show the fault.
   * - S2
     - serious
     - Reads outstanding at a core reset return into chunks that new
       exchanges have taken, and an AR that was offered is withdrawn against
       the AXI rules.
     - The AR register and a per-ID tracker of outstanding reads are in the
       ``axi_rst_n`` domain. Stale beats are discarded, and an ID is not
       reused until its read has drained.
     - ``test=axi_errors`` (a slow slave still owes reads at a core reset,
       and new exchanges follow); ``test=reset_each`` (``axi_rst_n`` with
       reads outstanding, which end with status 3); ``test=reset_min``.
   * - S3
     - serious
     - A core reset forgets the credit already used, the port restarts with
       its full initial credit, and it overruns the link partner.
     - The MAC side counts frames in flight and only ``mac_rst_n`` clears the
       count. R_RDYs for old frames are discarded, and the port decides
       nothing until the old frames have all returned, then loads its initial
       credit.
     - ``test=cut_frames`` (eight frames unreturned at a core reset, half
       of their R_RDYs during the reset), with the MAC model flagging any
       frame beyond the partner's buffers.
   * - S4
     - serious
     - An AXI error frees the exchange's chunks and context while its
       decided frames are still in flight, so they send freed payload and the
       OX_ID can be reused under them.
     - An error stops new frames only. Decided frames drain with their
       payload, and the completion follows the close of the last sequence,
       with the OX_ID live until then.
     - ``test=axi_errors`` (error on the ninth chunk while decided frames
       wait behind a stalled MAC, and the OX_ID posted again once its
       completion is taken).
   * - S5
     - serious
     - A pass in the middle of a visit leaves a sequence that never closes,
       and repeated passes pile up deficit until it overflows.
     - A pass suspends the visit with its deficit and sequence. The quantum
       is added and a sequence opened only when a new visit sends its first
       frame.
     - ``test=chunks`` (port 1 visits with chunks scarce, sequence rules and
       deficit range checked); Murphi message model. Its resumed-visit step
       holds the AXI reads of chunks 4 to 7 of an eight-frame visit on each
       port, so the visit passes after four frames, and checks at the MAC
       ports that the visit goes on with its SEQ_ID and the next SEQ_CNT,
       that each sequence is the eight frames of its quantum and that the
       exchange completes. It fails when no visit resumes. Seed 10 shows three
       resumed visits on each port, the first at SEQ_ID 1, SEQ_CNT 4.
   * - S6
     - serious
     - Exchanges that share a context bank need two accesses in one cycle,
       and with strided OX_IDs all of them share one bank.
     - The bank hashes every index bit. The picker keeps its state when
       refused, the write queue takes priority when nearly full, and sequence
       closes cannot starve.
     - ``test=chunks`` (OX_IDs that are multiples of 8, at their open limit,
       all completing, and port 0 deciding in every one of its slots over
       8,000 cycles with 16 exchanges in context bank 0 while intake reads
       that bank); ``test=workload``.
   * - E1
     - serious
     - The worst path into a context SRAM's ``ce_in`` has +42.8 ps at SS on
       release_r10, and a two-input gate there costs 30 to 41 ps with
       derate. Repair then resizes or removes 1.0 cells, the legalizer moves
       the resized ones, and the frozen placement fails.
     - The gate sits at the pin in SLVT. Repair holds every 1.0 cell and may
       only swap Vt in place or add buffers. New nets are routed before
       repair, which works from the extracted parasitics.
     - ECO sign-off with ``[frozen]`` keeping placement, pins, outline and
       clock tree; the enable path's slack at SS before and after the ECO in
       the run record. On release11: 0 cells moved, 11 swapped in place, the
       enable path from +42.8 to +21.1 ps.
   * - E2
     - serious
     - With the enable gates left out, or wired as ``ce`` OR ``scan_en``, every
       check still passes: the scan shift check counts chain mismatches only,
       the bench holds ``scan_en`` at 0, the core reset after test sweeps the
       contexts, and equivalence compares with ``scan_en`` at 0.
     - The scan shift check counts SRAM accesses while ``scan_en`` is high
       and fails on any. A bench step raises ``scan_en`` with traffic stopped
       and counts the same.
     - The own scan shift check, failing on release_r10's netlist (7,669
       accesses) and passing on release11's (0); the bench step
       ``scan_hold``, failing on the 1.0 RTL.
   * - E3
     - serious
     - A new synthesis of the patched RTL renumbers every combinational cell,
       so a name diff marks most of the 107,000 cells as new, and a patch
       cell's name collides with a 1.0 instance.
     - The patch is defined by its boundaries (the command register's outputs
       to the net that says the weight field is 0, which feeds only the phase
       register's next state; a gate at each ``ce_in``). Its cells carry the
       prefix ``eco11_``, and ``equiv`` against the patched synthesis proves
       the result.
     - ``equiv`` and ``rtl`` on the ECO layout (``equiv`` failed on the
       first two patches, which drove the phase register's next state
       directly, runs/release11.rst); the patch size in the run record (106
       cells added, 235 nets rerouted on release11).
   * - E4
     - serious
     - The ECO configuration names the 1.0 design file, so ``rtl`` compares
       the patched netlist with the 1.0 RTL, and the bench, coverage, mutants
       and gate simulation never run either change.
     - make writes a design file for the patched copy (RTL, bench, model),
       and the ECO configuration names it.
     - ECO sign-off: ``rtl``, ``bench`` and ``gatesim`` on the patched copy,
       with ``address_range`` and ``scan_hold`` among the bench's steps, all
       passing on release11; CI runs design, bench and mutants on the copy.
   * - E5
     - serious
     - The models come from the functional constraints only, so ``scan_in``
       and ``scan_out`` have no shift arcs, and a bar of 2 ps over every port
       and check cannot be met.
     - The bar covers the functional ports in ``func`` at SS and FF. The top
       times the scan ports flat with the stand-alone shift SDC, the netlist
       and SPEF.
     - The model comparison of ``make handoff``, failing on the 1.0 models
       (2,916 port checks over 2 ps) and passing on release11's (0).
   * - B1
     - serious
     - Spares are ``SDFHx1`` with ``CLK`` tied low. The scan stitch takes
       every ``SDFH*``, the floorplan check counts chains against every scan
       flip-flop, the scan-shift check reports scan flip-flops on no chain,
       and ``check_setup -no_clock`` lists each spare's ``CLK``, so the first
       CI run and the first ``make signoff`` fail.
     - The spares are created after the scan stitch, those scripts leave out
       ``spare_*`` by name, and the spare check alone shows that no spare is
       on a chain or a clock net.
     - The spare check, failing on release11's final database (no spares)
       and on a database with a loaded, moved, removed, resized and clocked
       spare (runs/spare_cells.rst); CI's placed-design check on the ``ci``
       database (runs/ci_variant.rst) and the scan-shift check on release20's
       final netlist (15,670 of 15,670 scan flops on chains), both passing.
   * - B2
     - serious
     - Placing without timing-driven mode (run gpt0) took global placement to
       92 s, but the resize repair after it took 686 s, so CI stays near 75
       minutes on the slower machines.
     - CI places in a variant of its own that ends at global placement, with
       neither the timing-driven repair nor the resize repair, and prints each
       step's time. What remains over the aim is stated with its cause.
     - ``.ci/run`` from a fresh clone with an empty HOME, with its step times
       in the README: 1,087 s, of which synthesis took 558 s
       (runs/ci_variant.rst).
   * - B3
     - serious
     - On the slower machine 2.0's ``make signoff`` takes about 5 h 50 min,
       and 6 h 40 min with ``--release``, and release 2.1 would add its ECO on
       top, so the respin does not shorten a release run.
     - That claim is dropped. A release run is one ``make signoff`` from a
       fresh clone, started early in a session. If it cannot end within one
       session, it goes on in the next one in the same build folder, and its
       record gives each stage's time and where it stopped.
     - The release record of 2.0 with its stage times (runs/release20.rst):
       run 1 stopped during its sign-off and its folder was lost with the
       machine; run 2 built the layout in 4 h 20 min and signed it off with
       ``--record`` in 38 min.
   * - B4
     - serious
     - The worst clock transition (121.6 ps against 125 ps at the
       ``core_clk`` root buffer) holds only with the SDC's ``BUFx4`` on the
       pin. Models characterized over ``BUFx2`` to ``BUFx8`` drivers would
       tell the top that a ``BUFx2`` on ``core_clk`` is fine.
     - Clock ports are outside the model's range. Symi-TSS integration gives
       each clock pin's capacitance and the input transition at which the
       block is signed off, and the clock arcs are characterized there.
     - The model check of ``make handoff`` over the stated range, failing on
       release 1.1's models (66.5 ps optimistic at SS) and passing on models
       built from release11 (runs/handoff_range.rst); the clock transition
       check, which reads the tree with the SDC's ``BUFx4`` on each clock
       pin, the stated bound.
   * - B5
     - minor
     - A spare flip-flop moved to the nearest leaf net can land behind a
       clock gate and miss edges while the gate is off.
     - It takes the nearest ungated leaf net of its domain, and the spare
       check gives each cluster's distance to one.
     - The spare check's report on the 2.0 database: on the final layout of
       release20 the farthest cluster is 39.6 um from an ungated ``core_clk``
       leaf net (414 such nets), 268.5 um from one of ``mac_clk`` (34) and
       272.3 um from one of ``ring_clk`` (8), because those trees sit at one
       edge (runs/release20/spare_check.txt).
   * - B6
     - minor
     - CI and ``make signoff`` both place into the ``base`` variant, so in a
       clone where CI has run, ``make signoff`` would take CI's placement.
     - CI places in a variant of its own (``ci``).
     - ``.ci/run`` in a fresh clone left only the ``ci`` variant in its build
       folder, so ``make signoff`` there places ``base`` anew. ``make
       signoff`` was not run in that clone.
   * - B7
     - minor
     - The 1.1 patch also added an access counter to the SRAM model in
       ``rtl_models/``, which ``scan_hold`` reads, so merging only the bench
       and the model leaves the bench uncompilable.
     - The merge takes ``rtl_models/`` with the two RTL changes.
     - The bench's twelve runs on the 2.0 RTL (``make sim`` at a8cc88e).
   * - C1
     - serious
     - The flag was to join the nearest chain at its end. Every ``core_clk``
       chain ends by the scan pins at the south edge, 150 to 220 um from
       ``u_registers``, where the spare ``SDFHx1`` driving about 36 fF
       reaches about 420 ps at SS, over the 320 ps slew limit. The one chain
       that ends near ``u_registers`` is on ``ring_clk``, and a short link from
       a ring flip-flop into a ``core_clk`` flip-flop misses hold in shift by
       about 60 ps, which a spare inverter pair cannot mend.
     - The flag joins a ``core_clk`` chain between two neighbouring links near
       its cluster, both new links are checked for hold at FF in shift, and
       Symi-TSS integration gives the chain's new length and inversion.
     - The own scan shift check on the 2.1 layout and the sign-off's slack and
       electrical checks in shift at SS and FF (runs/release21.rst). In
       release21 run 2 the flag joined chain 4 between two flip-flops on its
       clock leaf net, the links held by +57.2 and +33.3 ps at FF, and the scan
       shift check passed with chain 4 at 704 flip-flops.
   * - C2
     - serious
     - ``make signoff`` at 2.1 runs the own checks on the 2.1 layout. The
       spare check flags every used spare, the scan shift check traces against
       the base stitch report and finds a chain one flip-flop longer, and the
       hold-buffer check misses the variant's tree and route logs, so the
       release run fails at its end.
     - The ECO writes the used-spare list and the amended chain table. The
       spare check holds used spares to the ECO's connections and the rest to
       their ties, with reach figures over the free spares. The scan shift
       check reads the 2.1 chain table, and the variant brings its source's
       logs.
     - The own checks on the 2.1 layout in ``make signoff``; the spare check
       failing on a used spare that the list does not name
       (runs/release21_own_checks.rst). All eight passed in release21 run 2
       (runs/release21/own_checks.txt).
   * - C3
     - minor
     - Every spare gate is ``dont_touch``, and OpenROAD refuses to disconnect
       or connect a pin of such a cell, so the ECO stops at its first edit.
     - The ECO clears ``dont_touch`` on the chosen spares only, edits them and
       sets it again.
     - The ECO stage's log on the rebuilt 2.0 database (runs/release21.rst),
       and the spare check, which found every spare gate ``dont_touch`` after
       it in release21 run 2. The release and the protection are not logged
       one by one.
   * - C4
     - minor
     - ``u_registers`` counts completions on ``cpl_taken``, one cycle after a
       completion is taken at the port. A flag set when a status 3 completion
       is pushed into the queue would have a bench that holds ``cpl_ready``
       low and expects the bit while the RTL returns 0.
     - The flag is set by a status 3 completion taken at the port, on the
       registered event on which ``errors`` counts it.
     - The bench step ``host_error`` with a status 3 completion held by
       ``cpl_ready`` (runs/release21_bench.rst).
   * - C5
     - minor
     - ``axi_rst_n`` in mid-traffic ends every outstanding read as a host read
       error, so exchanges complete with status 3 and set the flag, and the
       planned bench step tested only MAC and ring resets.
     - The specification states that an AXI reset sets the flag through those
       completions and that no reset but the core reset clears it. The bench
       adds ``axi_rst_n`` alone in mid-traffic with a read in the first cycle
       after it ends.
     - The bench step ``host_error`` with each reset alone
       (runs/release21_bench.rst).
   * - C6
     - minor
     - No digest of release 2.0's layout was recorded. Figures in whole um2
       and to six significant figures would pass a rebuild with one cell moved
       by one site, and the metal ECO would be made on a base that differs
       from what was handed off.
     - A digest of every instance's master, place and orientation (fill
       included) and every wire, from release20 run 2's database, is recorded,
       and the 2.1 run fails on any difference.
     - The base identity step of the 2.1 release run, failing once on a
       changed database (runs/release21_identity.rst). In release21 run 2 it
       found the recorded layout (726f01c8d85a36a5).

   * - D1
     - serious
     - The SRAM clock script takes every macro ``clk`` pin off its net before
       the tree and feeds it from a new buffer on a net that reaches
       ``core_clk`` through buffers alone. A clock gate inside
       ``sram_256x128`` is then left driving nothing, the macro runs ungated
       and no power is saved. Letting the gate drive the pin fails instead:
       ``ICGx1`` is the only gate that the wrapper names, ``ICG*`` is
       dont-use, and its output reaches about 290 ps of transition at SS into
       the 25 fF pin, against 125 ps.
     - Each branch runs from a tree feed into the gate, placed beside the
       macro, and through the branch buffer to ``clk``. The script places the
       gate, takes its ``CLK`` as the branch input and aims the pin at the
       register mean with the gate's delay counted in the branch. The clock
       checks list the twelve gates.
     - The own clock-tree and clock transition checks on the 3.0 layout with
       the gates on the SRAM clock paths, and the SRAM part of the power
       against release 2.1's: release 3.0 run (open).
   * - D2
     - serious
     - With its clock gated off, the macro keeps its last read word, so the
       testbench catches only the misses whose stale word or lost write
       matters, and equivalence and the RTL check compare with an RTL that
       carries the same miss. An enable register cleared by the core reset
       misses the sweep's first write, to row 0 of all eight context banks,
       and the zero-filled simulation memories still pass every run.
     - The wrapper takes ``ce`` and the enable and asserts in every RTL run
       that an access comes with the enable. The formal proof of the enables
       shows the same on context_store and payload_buffer. The enable is high
       in every cycle of the sweep, the first included.
     - The assertion and the formal proof, each seen to fail once on an
       enable that misses an access, and the twelve testbench runs on the RTL
       and the netlist: release 3.0 run (open).
   * - D3
     - serious
     - When the locked testbench carries no pending list, the lock check
       holds the project's listed misses against an empty locked list, so
       every landing that lists a miss fails ``lock``.
     - The lock's pending list has the one row ``*``. The project keeps its
       misses in one list, ``signoff/pending``.
     - ``signoff run --only lock`` on the first landing that lists a miss:
       release 3.0 run (open).
   * - D4
     - serious
     - Ordering each chain in the direction of later capture makes every
       link one whose capture flip-flop is clocked after its launch
       flip-flop. At FF with 40 ps of skew such a link has about +5 ps of
       hold against the flow's 20 ps margin, so every link gets buffers,
       where the reverse order gives about +85 ps.
     - Each chain runs from later to earlier clock arrival, within a leaf net
       first. Shift setup at 10 ns has room in either order.
     - Hold buffers on scan inputs by class before and after, in the
       analysis record, and the own scan shift check: release 3.0 run (open).
   * - D5
     - serious
     - Stitching the chains only after the tree breaks CI, whose variant stops
       at global placement, where the placed-design check fails on chains
       that are not stitched.
     - The chains are stitched at global placement as before, and only their
       links are re-ordered after the tree.
     - CI's placed-design check on the 3.0 commit: release 3.0 run (open).
   * - D6
     - minor
     - The SRAM simulation model keeps one access count summed over all
       twelve instances, so it gives no access rate for each SRAM.
     - Counts for each instance from the simulation model, or each macro's
       ``ce_in`` activity from the power run.
     - The analysis record's table of SRAM accesses: release 3.0 run (open).
   * - D7
     - minor
     - The split of the cells' power into clock tree, flip-flops and logic
       (8.8, 9.8 and 6.1 mW) is release 1.0's, while release 2.1's cells
       draw 24.7 mW in all.
     - The split is measured on release 2.1 first, and the cell power bar is
       10% below 24.7 mW, 22.2 mW.
     - The analysis record: release 3.0 run (open). The sign-off of layout
       release21 gives 8.7, 9.8 and 6.2 mW.
   * - D8
     - minor
     - On the SRAM model's clock energy, the SRAM clock gates alone can bring
       the total to its 101.9 mW bar, a saving that a macro which gates its
       own clock on ``ce`` would not show, so a total bar would judge the
       model rather than the design.
     - The standard-cell power is the judged recovery bar. The total is a
       goal reported as an estimate, with its SRAM and cell parts apart.
     - The sign-off goals and the own cell power figure in the release
       record: release 3.0 run (open).
   * - F1
     - minor
     - Port 0 streams a 1 MiB exchange at 100 ns of AXI latency while the
       ring writes ``max_frame`` with its own value about every 120 ns. Each
       write restarts the port's staging, and the next restart comes before
       the first frame is staged again (about 200 ns after the release), so
       port 0 sends no frame in 20 us (167 writes, 645 AXI reads). With a
       write every 250 ns it sends 38 frames against about 72. Port 1,
       streaming beside it, falls from 16.00 to 14.68 bytes per ``mac_clk``
       cycle. The reference model, with a write every 80 to 140 cycles, makes
       no decision in 20,000 cycles.
     - The interface states the condition: every exchange is sent and
       completed once such writes stop, and the port decides nothing while
       they come closer than the restart takes. Known limits gives the
       re-reads' cost to the other port. A restart on raises alone would
       still starve the port under alternating writes, so the rule stays one
       for every write.
     - A review case on the RTL of ca6f1e9 in a copy of the bench (not part
       of ``tb/``); every exchange completed with status 0 once the writes
       stopped.
   * - F2
     - minor
     - An exchange that loses a frame to ``mac_rst_n`` completes with status
       4, but the OX_ID reuse row read "refused while a frame has not
       returned its R_RDY or its payload has not been read", which never ends
       for a lost frame.
     - The row names the lost frame and the dropped payload, as Completion
       does.
     - ``test=regress`` step ``xid_reuse``, case A (reuse after a status 4
       completion).
   * - F3
     - minor
     - A read is released by a staging restart while it runs, and its one
       error beat is ignored, as the interface says. Once the error region
       is gone the refetch returns OKAY and the exchange completes with
       status 0, but the locked bench marks every error beat in an
       exchange's range as a certain host error and reports "completion
       status 0 after a host read error".
     - None in the design. The bench's error regions stay in place for the
       rest of a run, as in every run now, so a refetch meets the error
       again and the exchange completes with status 3.
     - A review case with a persistent error on a read dropped by a restart:
       status 3 after 6,144 bytes.

Budgets recomputed without a fault
==================================

The reviewers also recomputed the decide path at SS, the credit-to-descriptor
bound, the load on the context and payload banks, the pin counts of the west
and east edges, the FIFO round trip at the smallest ``FIFO_DEPTH``, the
insertion delay and the cell estimate, and found each within its budget.
Symi-TSS specification, Sizes and margins, gives the figures. The cell estimate
did not hold. The first synthesis gave 109,157 cells, about twice the estimate
(run flow_r1), and the outline was derived from it, as the fixes of R11 and R13
provide. Symi-TSS specification, Sizes and margins, Block size, gives the
cause.

The review of release 3.0 also found that the SRAM inputs, 1,656 pins (12 x
138) with a hold time of 50 ps at every corner, are a large class of hold
endpoints for which the plan named no lever. The hold bar is therefore set on
hold-buffer area, and the SRAM inputs get a decision of their own from the
analysis (Symi-TSS specification, Release 3.0 power and area recovery). It
found no fault in the SRAM power figures (2.69 pJ a cycle, 25.8 mW of clock
energy for twelve macros, 1.55 mW of leakage, 60 mW added by sign-off), in the
need for an early enable at the gate, in the payload banks' registered enable,
which is exact, in the SRAMs' behaviour in shift, in the 5% area bar, in the
outline's utilization window against the locked die area, or in the room for
a gate in each SRAM clock branch under the 350 ps cap.
