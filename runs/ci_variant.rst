ci_variant: CI's own placement through global placement
=======================================================

CI now places the block in a flow variant of its own, ``ci``, which ends at global
placement (``3_3_place_gp``), with the scan stitch and the spare cells of the global
placement hook. ``make signoff`` keeps ``base`` and its full placement, so a clone in
which CI has run hands no CI placement to the sign-off run. On that database CI runs
the floorplan, scan, constraint, macro and supply checks in one openroad session
(``flow/scripts/check_place.tcl``, which runs ``scripts/check_floorplan.tcl`` inside it),
then the spare check at the global stage, and beside them the early sign-off.

Settings
--------

Only the ``ci`` variant sees these settings (a block in ``flow/config.mk`` under
``FLOW_VARIANT`` ``ci``). Every other setting is the one that ``base`` uses.

.. list-table::
   :header-rows: 1

   * - Setting
     - base
     - ci
     - Effect in ci
   * - last stage
     - ``3_place``
     - ``3_3_place_gp``
     - no resize repair and no detailed placement
   * - ``GPL_TIMING_DRIVEN``
     - 1
     - 0
     - no timing repair inside the placer, and no buffer removal before it
   * - ``GPL_ROUTABILITY_DRIVEN``
     - 1
     - 0
     - global placement 96 s instead of 185 s in the trials
   * - ``SKIP_REPORT_METRICS``
     - 0
     - 1
     - floorplan stage 70 s instead of 214 s in the trials

The CI checks judge no timing and no congestion, so neither mode is needed. Routability
mode took 110 s of the stage in the first trial (185 s against 75 s in a trial on the same
floorplan), and the metrics reports took about 2.4 minutes of the floorplan stage and
about 2 minutes of the global placement stage.

Checks on a global-placement database
-------------------------------------

A global-placement database cannot meet four of the rules that the checks held on the
detailed placement, so the check now judges those parts on the fixed cells.

- ``check_placement`` failed on every movable cell (``[WARNING DPL-0006] Site aligned
  check failed (104467)`` on the timing-driven global placement of the last CI run), and
  it ignores macros: an SRAM moved 3 um onto its neighbour still gave a clean
  ``check_placement``. The check removes the movable cells from its session's copy and
  runs ``check_placement`` on the fixed cells (taps, and the spares, which the hook places
  as fixed), and checks each macro itself: fixed, inside the core, and clear of the other
  macros, the fixed cells and the hard blockages.
- ``check_power_grid`` reported every movable cell as unconnected to the rails. The grid
  is now judged with ``-floorplanning`` (grid shapes, macros and fixed cells), in 2 s per
  net instead of 82 and 116 s.
- ``check_floorplan.tcl`` found 270 cells within 1 um of a macro on the first ``ci``
  database (610 on the timing-driven one). Detailed placement moves them out. The movable
  standard cells are unplaced while it runs, so its keep-out rule judges the fixed cells.
- The port and scan-in buffers (1,918 supply pins) are on no supply net until the
  flow's ``global_connect`` after placement repair. The check applies the database's own
  rules first, so a pin still on no net is one that no rule connects.

The three SDCs are read one after the other. ``sta::clear_sta`` drops the constraints
between them and keeps the network, and the Tcl globals that an SDC leaves behind are
dropped too, because ``tss.sdc`` sets ``tss_scan_free`` and ``tss_func.sdc`` then left the
scan controls free (24 scan ports and 17 SE pins reported as unconstrained). With that,
the one session gives the same results as one session per SDC with the previous script
on the same database:

==============  =================================  =================================
SDC             one session per SDC                one session for all three
==============  =================================  =================================
tss.sdc         194 spare pins only                clean, 194 spare pins left out
tss_func.sdc    24 bounded, 194 spare pins only    clean, 24 bounded, 194 spare pins
tss_shift.sdc   32,662 gated, 194 spare pins only  clean, 32,662 gated, 194 spare pins
==============  =================================  =================================

The spare flip-flops have their clock pin on a tie net, so ``check_setup`` lists their 194
``CLK`` pins as unclocked. The check leaves ``spare_*`` out by name and notes the count,
and the spare check judges them.

Fail-once runs
--------------

Each fault was made on a copy of the ``ci`` database (a short openroad script of
``setLocation``, ``setPlacementStatus``, ``dbSBox_destroy`` and ``dbGlobalConnect_destroy``)
or of ``tss_func.sdc``, and ``make flow-check`` was run with ``CI_DB`` or ``CI_SDCS``
pointing at it. Every run failed the target (make's ``Error 1`` on ``flow-check``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Lines of the check
   * - ``set_false_path -to [get_pins u_no_such_unit/state_q/D]`` added to ``tss_func.sdc``
     - ``tss_func.sdc: [WARNING STA-0363] pin 'u_no_such_unit/state_q/D' not found.``,
       ``flow-check: an SDC warns while it is read``
   * - the two ``set_output_delay`` lines of the ``axi_*`` outputs taken out of ``tss_func.sdc``
     - ``MISS tss_func.sdc: check_setup reports 46 items``, then ``axi_araddr[10]`` and on
   * - ``u_ctx_store.bank[3]`` moved 4 nm up (off the M4 tracks)
     - ``MISS u_ctx_store.bank\[3\].ram.ram pin rd_out[0] is off the M4 tracks``
   * - the same SRAM moved 3 um east, onto its neighbour and the hard blockage between them
     - ``MISS south pairs 1 and 2 are -0.84 um apart``,
       ``MISS macro u_ctx_store.bank\[3\].ram.ram overlaps u_ctx_store.bank\[6\].ram.ram``,
       ``MISS macro u_ctx_store.bank\[3\].ram.ram overlaps a placement blockage``
   * - the same SRAM moved 3 um north, over the taps of the rows above it
     - ``MISS check_placement on 8678 fixed cells: DPL-0033``,
       ``MISS macro u_ctx_store.bank\[3\].ram.ram overlaps 5 fixed cells, TAP_TAPCELL_ROW_315_4881 first``,
       and five misses of ``check_floorplan``
   * - the same SRAM set to ``PLACED``
     - ``MISS u_ctx_store.bank\[3\].ram.ram is PLACED, not fixed`` (floorplan check),
       ``MISS macro u_ctx_store.bank\[3\].ram.ram is PLACED, not fixed``
   * - the 327 VDD vias from M4 to M5 over that SRAM removed
     - ``[WARNING PSM-0039] Unconnected instance u_ctx_store.bank\[3\].ram.ram/VDD``,
       ``MISS check_power_grid VDD: PSM-0069``
   * - the VSS rule of the database removed and ``scan_in_0_input/VSS`` disconnected
     - ``MISS scan_in_0_input VSS is on no net``, ``MISS 1 supply pins on no net``
   * - ``scripts/own/spare_check.py`` moved out of the checkout
     - every check above ``ok``, then ``flow-check: scripts/own/spare_check.py is missing``

Times
-----

``.ci/run`` ran once in a fresh clone of commit 90c9145 with this change, with an empty
``HOME`` and ``build/`` a plain folder. It passed in 18 minutes 7 seconds (1,087 s), with
another flow running beside it on the machine. The run before the change is the CI run of
commit 8f4937e, which took 87 minutes and still had the ECO function step (686 s, since
removed from main).

.. list-table::
   :header-rows: 1

   * - Step
     - 8f4937e
     - this change
   * - function (beside the steps below)
     - 637 s
     - 681 s
   * - model-test
     - 20 s
     - 29 s
   * - synthesis (``1_1`` to ``1_synth``)
     - 560 s
     - 558 s
   * - floorplan (``2_1`` to ``2_4``)
     - 285 s
     - 116 s
   * - placement stages (``3_1`` to ``3_3``)
     - 2,463 s
     - 194 s
   * - resize repair and detailed placement
     - 865 s
     - not run
   * - floorplan, scan, constraint and spare checks
     - about 780 s (four sessions)
     - 138 s (one session and the spare check)
   * - early sign-off
     - 268 s, after the checks
     - 176 s, beside the checks
   * - whole run
     - 5,211 s
     - 1,087 s

``3_3_place_gp`` took 157 s: 60 s of global placement, 13 s of parasitics estimation and
58 s in the hook (scan stitch and spare cells). The run is about 2 minutes under the
20-minute aim on this machine, and synthesis is now half of it (``1_2_yosys`` 520 s,
single-threaded).
``scripts/ci.sh`` prints each step's time at the end and, after the placement step, each
stage's time from the ``Elapsed`` line of its log.

Not run
-------

``make signoff`` after ``make ci`` in one clone was not run, so the rebuild of the
``base`` placement beside a ``ci`` variant is shown only by the separate results folders
(``results/asap7/tss/ci`` against ``results/asap7/tss/base``). ``lock`` reported ``N/A`` in
the function and early steps of the measured run, since the clone had no locked limits to
compare with.
The ``ci`` database is not a layout, and none of its figures go into the runs table.
