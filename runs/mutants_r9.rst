Mutants after the resumed-visit and one-bank steps
==================================================

Two steps joined the ``chunks`` run (``+test=chunks +seed=10``), since the
configuration already holds the twelve runs that sign-off allows. The sign-off
mutant check (``signoff run signoff/tss.toml --only bench,coverage,mutants -j 4``)
then caught 26 of 30 mutants (86.7%, bar 85%), against 25 before. Bench 17 of 17,
line coverage 99.261% and branch coverage 98.813% are unchanged, and the RTL
simulation time of the run set rose from 11.1 s to 15.1 s.

Resumed visit
-------------

Each port gets an eight-frame visit (512-byte frames, weight 8, 16 credits) whose
AXI reads for chunks 4 to 7 are answered 1,500 cycles late, so the visit passes
after four frames while two other exchanges on the port send whole visits. A
monitor on the MAC descriptor ports checks that the suspended sequence goes on with
its SEQ_ID and the next SEQ_CNT, that every sequence is exactly the eight frames of
its quantum (a second quantum or a deficit outside its 11 bits would change that),
that at least three sequences of other exchanges come in between, and that the
exchange completes. It prints the number of resumed visits and fails on zero. Seed
10 on the RTL:

::

    resume: port 0, 3 visits of OX_ID 0x0001 resumed, at most 9 sequences of other exchanges in between

The step was seen to fail three times on purpose and then restored: without the
late reads ("resumed after 2 other sequences, too few for two passes"), with the
expectation off by one ("closes after 8 frames, its quantum covers 9") and watching
an OX_ID that never resumes ("no visit of OX_ID 0x0004 was seen to resume after a
pass").

One context bank at its access limit
------------------------------------

Port 1 is idle and port 0 has 16 exchanges in context bank 0 (16-byte frames,
sequences of 16 frames), while a stream of descriptors naming those exchanges is
refused as live and keeps intake reading bank 0. Port 0 then reads only in its own
slots, so by the access rules of the specification it must decide in every one of
them: at least 0.4995 decisions per core cycle over 8,000 cycles. The RTL gives
0.4999 to 0.5001 on seeds 1 to 14. Mutant 13, which adds context bank reads, gives
0.4938 to 0.4948 and is caught ("port 0 decides 0.4941 times per core cycle").

Survivors
---------

Four mutants survive, each after three attempts that did not catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Attempts
   * - 3
     - rewrites of a half-beat that the payload skid already holds, which can only
       change when ``axi_rready`` is low
     - ``axi_rready`` high while any read is outstanding fails on the RTL, which
       lowers it when the skid is full as the interface allows (7,844 of 49,574
       cycles in the workload run), so that rule was not adopted; a bound of 3
       cycles on each low stretch holds for the RTL and the mutant alike; both MAC
       data channels stalled gives 4 low cycles in 3,000 for both
   * - 18
     - the stale-beat filter stuck on, which matters only for beats that reach a
       chunk taken by a new exchange
     - a slow slave owing reads at a core reset (``axi_errors``); ``axi_rst_n``
       with reads outstanding (``reset_each``); a core reset swept across a
       chunk's last beat in 1.7 ns steps (``reset_sweep``)
   * - 21
     - payload bank 0 written back as it is read
     - every payload byte compared with host memory in all runs; visits suspended
       with their chunks held (resumed-visit step); error releases whose RO falls
       inside a chunk and cut chunks fetched again (``axi_errors``, ``chunks``)
   * - 27
     - an error report repeated for an exchange already in error
     - an error in every chunk position of port 0 (``axi_errors``); a temporary
       directed run in which chunks 13 and 14 of one exchange both fail at nearly
       the same time over 12 rounds, with the OX_ID posted again after each
       completion; by reasoning, the walker's error release clears every waiting
       report of the exchange before it can complete, so a repeat cannot reach a
       reused OX_ID (not a run)
