Mutants on the release 2.0 RTL
==============================

The function part of sign-off (``signoff run signoff/tss.toml --only
lock,design,bench,coverage,mutants -j 4``) was run on the RTL of commit
a8cc88e, which holds release 1.1's changes, and again after each new bench
step. Coverage stayed at 99.261% of lines and 98.813% of branches, and the
whole draw at 27 of 30 (90.0%, limit 85%). Mutants 10, 20 and 21 were set aside
by the tool's rule in every run.

=================================  ===============  ============================
run                                control mutants  survivors
=================================  ===============  ============================
a8cc88e, as merged                 15 of 20 (75%)   3, 18, 27; 93, 95, 96, 106, 109
with ``credit_slots``              16 of 20 (80%)   3, 18, 27; 93, 95, 106, 109
with ``ar_turns``                  17 of 20 (85%)   3, 18, 27; 95, 106, 109
with ``walker_pause`` (a1e5467)    19 of 20 (95%)   3, 18, 27; 106
=================================  ===============  ============================

New steps
---------

``credit_slots`` (end of ``credit_latency``) catches mutant 96, which makes
port 1 ignore a returned credit in its own slot when its credit is 0. The
mutant delays a decision by one slot, which stays inside the 9-cycle bound, so
the latency check could not see it. In 48 rounds both ports, waiting at credit
0, get one R_RDY at the same ``mac_clk`` edge. Their descriptors must arrive
at most one ``mac_clk`` cycle apart, and each port must come first at least
once. The mutant gave "port 1 first in 0 rounds". A mutant on both ports at
once would pass, since the step compares the two.

``ar_turns`` (end of ``chunks``) catches mutant 93, which keeps the AR turn
at walker 0. Both walkers wait with a read each time the AR register empties
(``axi_arready`` raised for one cycle every 48 cycles), and the 23 ARs after
the first must alternate. The mutant gave 23 ARs in a row from port 0. With a
16-cycle spacing the step failed on the real RTL, because walker 1 was not yet
ready, so the spacing is 48. The rule is in Symi-TSS interface, Requests that
meet.

``walker_pause`` (end of ``chunks``) catches mutants 95 and 109, which break
walker 1's pause after a lap with nothing to fetch. The rule and its bound
are in Symi-TSS specification, Walker. Over 4,096 quiet cycles with port 1
waiting at credit 0 over four staged exchanges, the SRAM access count must stay
within 2,048 + 65 and above 2,048. Hand-made copies of the mutants in a scratch
RTL folder gave:

=========  ========  =============  =====  ==========
RTL        accesses  walker reads   bound  result
=========  ========  =============  =====  ==========
as built   2,092     44             65     BENCH PASS
95         2,185     137            65     BENCH FAIL
109        2,206     158            65     BENCH FAIL
=========  ========  =============  =====  ==========

Its two guards were seen to fail once each on a scratch copy of the bench: a
list of three exchanges (2,048 accesses, no walker read) and R_RDYs released
before the window (traffic in the window).

Survivors
---------

None of the four is proved equivalent, and each stays listed.

- 3 (``payload_buffer.sv:48``, payload skid): entry 0 loses a half-written flag
  when it is not the oldest beat and writes the same half again later with the
  same data and row. The bank contents do not change; only the timing of
  ``axi_rready`` and the number of bank writes move. The SRAM access counter
  counts context and payload accesses together, so it cannot single out the
  extra write. runs/mutants_r9.rst lists three earlier attempts.
- 18 (``axi_read_master.sv:169``, the stale-beat filter removed): no
  difference at the ports was found by reasoning. A stale read keeps its ID
  outstanding, so its chunk cannot be allocated again, and the only state that
  changes is the free chunk's fill slot, which is reloaded at allocation.
- 27 (``chunk_table.sv:270``, chunk 14): a repeated error report for an
  exchange already in error. The context update finds the error bit set, or
  skips an idle context, and the walker's error release clears waiting
  reports before the OX_ID can be reused.
- 106 (``chunk_table.sv:214``, chunk 30): an error release cuts the chunk and
  marks it as the tail instead of keeping its length. No frame is decided after
  the error, the cut length covers every decided byte, and the chunk is freed
  in the same cycle either way.
