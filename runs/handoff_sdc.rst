handoff_sdc: stand-alone constraints against sign-off
=====================================================

The SDCs of ``func`` and ``shift`` source the sign-off installation's Tcl for
the mean clock arrival and find their objects through procedures, so a timer
without that installation cannot read them. ``make handoff-sdc`` now reads each
of them on the final database in an openroad session with SS and FF loaded and
writes a stand-alone SDC (``flow/scripts/handoff_sdc.tcl``). OpenSTA's
``write_sdc`` gives the clocks, uncertainties, drivers, loads and one input or
output delay per port. Clock transition, case analysis, derates and exceptions
are recorded as the project's SDC calls them, with their objects resolved to
names, and written with the comment above them in that SDC, because
``write_sdc`` merges the exceptions and drops the clock transition limit.

Port budgets count from the mean clock arrival at the registers. Sign-off
expresses that with ``-reference_pin``, a register nearest the mean, chosen at
each corner alone, and OpenSTA adds that register's late arrival to a max delay
and its early arrival to a min delay. One file has to name one register for
both corners, so the script takes the register whose early and late arrivals at
SS and FF come nearest those of the two registers that sign-off picks:

::

    handoff_sdc: build/handoff/release_eco/tss_func.sdc, 21 recorded calls, 1924 port delays, reference registers within 0.20 ps of sign-off's
    handoff_sdc: build/handoff/clean_release_eco/tss_func.sdc, 21 recorded calls, 1924 port delays, reference registers within 0.17 ps of sign-off's
    handoff_sdc: build/handoff/release_r10/tss_func.sdc, 21 recorded calls, 1924 port delays, reference registers within 1.13 ps of sign-off's

``make handoff-sdc-check`` (``scripts/handoff/sdc_check.sh``) then reads each
file in a bare ``sta``, one mode and corner a session: the kit's cells at the
corner and the SRAM model, ``6_final.v``, ``link_design``, ``read_sdc``,
``read_spef 6_final.spef``, with clocks propagated by the SDC and recovery,
removal and clock gating checks on as in sign-off. It fails when a worst slack
is more than 1 ps from the sign-off run's or an object is not found.

Results
-------

Layout release_eco of commit baac648 (release_r8_eco), against its sign-off run
release_r8_eco2:

::

    HANDOFF sdc_check: PASS worst difference 0.20 ps of 1.0 ps against build/signoff/release_r8_eco2/report.json

=====  ======  =====  ============  ===========  ==========
mode   corner  check  stand-alone   sign-off     difference
=====  ======  =====  ============  ===========  ==========
func   SS      setup  16.17 ps      16.17 ps     0.00 ps
func   SS      hold   20.99 ps      20.99 ps     0.00 ps
func   FF      setup  293.89 ps     293.69 ps    +0.20 ps
func   FF      hold   6.60 ps       6.60 ps      0.00 ps
shift  SS      setup  256.70 ps     256.70 ps    0.00 ps
shift  SS      hold   20.99 ps      20.99 ps     0.00 ps
shift  FF      setup  718.40 ps     718.40 ps    0.00 ps
shift  FF      hold   6.60 ps       6.60 ps      0.00 ps
=====  ======  =====  ============  ===========  ==========

The only difference is on a port path (``cpl_ready`` into
``u_cpl_queue.entry_data[157]``), whose reference register arrives 0.2 ps
earlier at FF than sign-off's own pick.

Layout release_r9 (release_eco of the clean ``make signoff`` of commit f77470a
in a build folder of its own), against that run's sign-off while it was still
going.
``HANDOFF_SIGNOFF`` named the run's folder, and ``sdc_compare.py`` took the
worst slacks from its timing step's ``sta.tsv``, since ``report.json`` was not
written yet. An earlier run of the target, before those figures existed,
failed as it must for want of a reference. Sign-off's own reference registers
there are the six that the script predicted.

::

    HANDOFF sdc_check: PASS worst difference 0.02 ps of 1.0 ps against .../signoff/tss

=====  ======  =====  ============  ===========  ==========
mode   corner  check  stand-alone   sign-off     difference
=====  ======  =====  ============  ===========  ==========
func   SS      setup  20.14 ps      20.14 ps     0.00 ps
func   SS      hold   38.67 ps      38.67 ps     0.00 ps
func   FF      setup  286.28 ps     286.26 ps    +0.02 ps
func   FF      hold   8.05 ps       8.05 ps      0.00 ps
shift  SS      setup  259.33 ps     259.33 ps    0.00 ps
shift  SS      hold   38.67 ps      38.67 ps     0.00 ps
shift  FF      setup  721.43 ps     721.43 ps    0.00 ps
shift  FF      hold   8.05 ps       8.05 ps      0.00 ps
=====  ======  =====  ============  ===========  ==========

Layout release_r10 (release_eco of the clean ``make signoff`` of commit dc44f92
in a build folder of its own), against that run's sign-off. The first run of
the target came after the timing step had written its ``sta.tsv`` files, and
the second ran against the finished ``report.json``. Both gave the lines
below. Sign-off's own reference registers are again the six that the script
predicted.

::

    HANDOFF sdc_check: FAIL worst difference 1.13 ps of 1.0 ps against .../signoff/tss/report.json; check_setup lines func SS 75, func FF 75, shift SS 0, shift FF 0; setup func FF +1.13 ps, hold shift SS +1.05 ps

=====  ======  =====  ============  ===========  ==========
mode   corner  check  stand-alone   sign-off     difference
=====  ======  =====  ============  ===========  ==========
func   SS      setup  24.55 ps      24.55 ps     0.00 ps
func   SS      hold   33.84 ps      33.84 ps     0.00 ps
func   FF      setup  286.54 ps     285.41 ps    +1.13 ps
func   FF      hold   7.63 ps       7.63 ps      0.00 ps
shift  SS      setup  268.73 ps     268.73 ps    0.00 ps
shift  SS      hold   29.00 ps      27.95 ps     +1.05 ps
shift  FF      setup  688.82 ps     688.82 ps    0.00 ps
shift  FF      hold   7.63 ps       7.63 ps      0.00 ps
=====  ======  =====  ============  ===========  ==========

The check fails on this layout, and the cause is the reference register of
``core_clk``. Sign-off picks ``u_payload.bank_wdata_q[146]`` at SS (late and
early 297.7 and 253.1 ps) and ``u_prefetch.u_chunk_table.g_chunk[19].len_q[7]``
at FF (189.7 and 164.3 ps). No register comes nearer both than
``g_port[0].u_credit.close_rows[27].row[0]`` (297.0 and 254.1 ps at SS, 188.6
and 163.2 ps at FF), which the file names. Its late arrival at FF is 1.1 ps
under that of sign-off's pick, so the worst FF setup, the same ``cpl_ready``
path into ``u_cpl_queue.entry_data[300]`` in both timers, comes out 1.13 ps
high. Its early arrival at SS is 1.0 ps over, so the worst ``scan_in`` hold in
``shift`` at SS is 1.05 ps high. Both errors are optimistic and lie on port
paths. The other six worst slacks agree to 0.01 ps, and the ``mac_clk`` and
``ring_clk`` references come within 0.3 ps of sign-off's. The scripts were
left as they are for that run. One register for both corners cannot come within
1 ps on this layout.

OpenSTA keeps one reference pin for each port and clock edge, so a second register
for the min delays is not possible. ``handoff_sdc.tcl`` now takes, for each clock,
the register whose late arrival, and whose early arrival, differ from those of
sign-off's picks by nearly the same amount at SS and at FF (with a small weight on
the size of that difference), and moves the max and min delays by its mean. The
same layout and sign-off run then gave:

::

    handoff_sdc: build/handoff/release_r10b/tss_func.sdc, 21 recorded calls, 1928 port delays, within 0.31 ps of sign-off's reference arrivals
    #   reference g_port[1].u_issue.beat_fifo.storage[3].row[61]$_DFF_P_/CLK, late and early 303.6 and 257.9 ps at SS, 195.9 and 168.5 ps at FF
    #   input delays moved by -6.00 ps (max) and -4.50 ps (min), output delays the other way, within 0.31 ps at both corners
    HANDOFF sdc_check: PASS worst difference 0.31 ps of 1.0 ps against /var/cache/tss-r10/build/signoff/tss/report.json; check_setup lines func SS 75, func FF 75, shift SS 0, shift FF 0

=====  ======  =====  ============  ===========  ==========
mode   corner  check  stand-alone   sign-off     difference
=====  ======  =====  ============  ===========  ==========
func   SS      setup  24.55 ps      24.55 ps     0.00 ps
func   SS      hold   33.84 ps      33.84 ps     0.00 ps
func   FF      setup  285.23 ps     285.41 ps    -0.18 ps
func   FF      hold   7.63 ps       7.63 ps      0.00 ps
shift  SS      setup  268.73 ps     268.73 ps    0.00 ps
shift  SS      hold   28.26 ps      27.95 ps     +0.31 ps
shift  FF      setup  688.82 ps     688.82 ps    0.00 ps
shift  FF      hold   7.63 ps       7.63 ps      0.00 ps
=====  ======  =====  ============  ===========  ==========

The ``mac_clk`` and ``ring_clk`` delays move by under 1 ps. On release_r9 the new
script passes too, with a worst difference of 0.05 ps against that run's sign-off.
The four reset inputs had one delay for min and max, and are written as two lines
now, since the two sides move by different amounts. The model comparison and the
skew table of the integration notes were run on the new files (``release_r10b``);
the worst port slacks moved by less than 1 ps, and the largest differences did not
change.

The check was seen to fail on a bad input. With the setup uncertainty of
``core_clk`` raised from 40 to 42 ps in a copy of the ``func`` file it said:

::

    HANDOFF sdc_check: FAIL worst difference 2.00 ps of 1.0 ps against build/signoff/release_r8_eco2/report.json; ...; setup func SS -2.00 ps, setup func FF -1.80 ps

A name that the netlist does not have makes OpenSTA warn that it is not found
(Warning 363), and the script fails on that line. That was tried on a
two-cell netlist only.

What did not match at first
---------------------------

The first file named the register that the project's ``at_mean_arrival``
picks with both corners loaded. That register sits at the mean of both, but
its late arrival at FF was 1.3 ps under that of sign-off's FF pick, and the
worst FF setup, a ``cpl_ready`` input path, came out 1.31 ps high. The spread
between early and late arrival differs from register to register, so the
choice now matches the early and late arrivals rather than their midpoint.

The kit's SEQ Liberty lets the clock gates pass the fall at ``GCLK`` only
``when : "(ENA) + (!ENA * SE)"``, and OpenSTA then clocks no register behind a
gate whose ``SE`` is held at 1. In ``shift`` every such register went untimed.
The mean arrival of ``core_clk`` in the writing session moved from 269.5 to
274.6 ps, and the worst hold in the bare session was far too good. The
scripts read a run-time copy of each SEQ library without that condition
(``build/handoff/liberty``), as sign-off does.

=====================  ===========  ===============  ================  ==========
release_r8_eco         sign-off     reference by     kit's SEQ         final
                                    midpoint         Liberty
=====================  ===========  ===============  ================  ==========
func FF setup          293.69 ps    295.00 ps        not run           293.89 ps
shift SS hold          20.99 ps     not run          42.61 ps          20.99 ps
shift FF hold          6.60 ps      not run          14.68 ps          6.60 ps
=====================  ===========  ===============  ================  ==========

Not checked
-----------

``check_setup`` in the bare session reports, in ``func``, 24 scan inputs
without an input delay, 24 scan outputs without an output delay and 24 ``SI``
pins as unconstrained endpoints. The project's SDC bounds those ports by
``set_max_delay`` only in ``func``, and ``shift`` times them. ``shift`` is clean. TT was not
compared, no timer other than OpenSTA has read the files, and what the
exceptions cover was not compared with sign-off's ``exceptions`` record.
