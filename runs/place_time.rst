Global placement time
=====================

Global placement (``3_3_place_gp``) took 22 minutes of the 35 that placement took in
release_r8 (eight threads), and it is most of what CI waits for. The stage ran again
on the floorplan of release_r8 (commit de256a8) with a time stamp on every log line,
four threads, once with the stock settings and once for each idea below. The stage
removes every buffer that synthesis left (9,878), places, and at two overflow points
repairs the netlist for its timing estimate.

Where the time goes
-------------------

From the time-stamped log of the stock run (gpts):

::

    11:57:49 [INFO RSZ-0026] Removed 9878 buffers.
    11:57:53 [INFO GPL-0005] ---- Execute Conjugate Gradient Initial Placement.
    11:58:19 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    11:58:52 Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    11:58:52         0 |     +0.0% |       0 |       0 |             0 |    100645

The placer reached its first timing iteration in 45 seconds. The repair inside that
iteration had not finished 16 minutes later, when the run was stopped. In run gph it
ran from 12:08:30 to 12:23:00, inserting 4,707 buffers in 1,467 nets, and the second
timing iteration then took about a minute (1,002 buffers). Stack samples of the repair
(gdb and perf) were all in the estimate of one net's parasitics after a buffer is
inserted (Steiner tree construction and pi-model reduction, dozens of levels deep), so
the cost is rebuilding the buffer trees of the high-fanout nets that the buffer removal
flattened (after it, 232 nets have more than 100 pins, the largest 1,105, not counting
``scan_en`` with 15,851).

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - gpnr
     - routability mode off
     - global placement 1,239 s, so the routability loop is not the cost
   * - gph
     - ``scan_en`` held out of the repair (dont_touch, false path) until placement ends
     - 1,194 s; the first repair still took 14.5 minutes
   * - gpk
     - timing iterations virtual (``GPL_KEEP_OVERFLOW`` 0)
     - first repair still running after 13 minutes; stopped
   * - gpb
     - synthesis buffers kept (the stage's buffer removal made a no-op)
     - first repair 50 s (1,565 buffers), but its rebuffering pass then spent more
       than 10 minutes taking the kept buffers out one by one; stopped
   * - gpt0
     - timing-driven mode off
     - global placement 92 s, but the repair after it took 686 s (2,015 buffers) and
       repair_timing met 1,179 failing endpoints; placement as a whole took 22 minutes,
       and the placed design was worse: core_clk -1.1 ps against +16.6 ps, 110,544 cells
       against 105,263, SLVT 13.5% against 7.6%

The buffer trees cost 11 to 15 minutes wherever the first repair after their removal
runs, and the one way to skip it (gpt0) gives a slower, larger placement. None of the
changes went into the flow, which keeps the stock stage.

CI after the change
-------------------

CI now runs the function checks (lock, design, bench, coverage and mutants on six
threads) beside the model tests and the flow through placement (eight threads) instead
of after them. ``make ci`` in a fresh clone of commit 56dc9a3, with another sign-off run
on six threads beside it, took 2,680 s against the 3,765 s of the last CI run before the
change:

=========================================  =========
step                                       time
=========================================  =========
function (beside the three below)          410 s
model-test                                 14 s
flow, of which                             2,542 s
  synthesis                                4 min 8 s
  floorplan (four stages)                  2 min 16 s
  global placement                         20 min 20 s
  resize and detailed placement            7 min 34 s
  floorplan, scan and SDC checks, rest     about 8 min
early sign-off on the placed database      124 s
=========================================  =========

The flow sets the time, and global placement is half of it.
