handoff_models: early and late Liberty models against the flat block
=====================================================================

The Liberty views of release 1.0 (``tss_slow.lib`` and ``tss_fast.lib``, written by
``write_timing_model`` in ``make views``) are optimistic at the block's ports. Each output
has one clock-to-output arc, the late one, which a timer also reads for hold, and the
input arcs leave out the OCV derates, because ``write_timing_model`` sets the SDC's
derates aside while it runs. The old model comparison only reported the differences and
ended in ``DONE``, and it left the reset inputs out, where the 1.0 models turn out to be
off by up to 8.5 ns.

``make handoff`` now builds an early and a late model for each corner (``make handoff-models``). A flat
OpenSTA session per corner (``scripts/handoff/port_slack.tcl``: final netlist, SPEF,
stand-alone ``func`` SDC) writes every port's setup and hold slack for rising and falling
data. A second session times the 1.0 view in the one-cell wrapper of
``scripts/handoff/model_check.tcl`` in the same way. ``scripts/handoff/model_build.py``
then moves each arc of a functional port by the difference, so that the wrapper gives the
flat slack: setup and hold constraints in both files, the late clock-to-output in
``tss_CORNER_late.lib`` and the early one in ``tss_CORNER_early.lib``. The load tables keep
the shape that ``write_timing_model`` gave them. Scan ports keep their 1.0 arcs.

``make handoff-model-check`` reads a pair with ``read_liberty -max`` (late) and ``-min``
(early) and fails when any functional port is more than 2 ps optimistic in a check
(setup and hold of inputs, max and min of outputs), for rising data, falling data or the
worse of the two. A port, arc or row missing on either side fails, and so does an arc that
only one file of a pair has, because OpenSTA then quietly takes the other file's arc.
Clock ports (their slack is that of paths inside the block) and the 50 scan ports are
listed as not compared.

Runs
----

Layout release_r10 (release 1.0): netlist and SPEF in
``build/flow/results/asap7/tss/release_r10``, views in ``build/flow/views/release_eco``,
stand-alone SDC and flat port slacks from the earlier hand-off run of the same layout
(``build/handoff/release_r10b``, within 0.31 ps of sign-off, see handoff_sdc). Every run
was two ``sta`` sessions of one thread at a time.

::

    make handoff-models HANDOFF_VARIANT=release_r10 HANDOFF_VIEWS=build/flow/views/release_eco \
        HANDOFF_OUT=build/handoff/models_h3 HANDOFF_CHECK=build/handoff/release_r10b/check \
        HANDOFF_FUNC_SDC=build/handoff/release_r10b/tss_func.sdc
    make handoff-model-check (same variables) HANDOFF_MODEL_RUN=model_r10 \
        HANDOFF_MODEL_EARLY='build/flow/views/release_eco/tss_%.lib' HANDOFF_MODEL_LATE='build/flow/views/release_eco/tss_%.lib'
    make handoff-model-check (same variables)

Building the four models took 62 s, and each check 7 s. On the 1.0 models:

::

    HANDOFF model_check: FAIL 2916 port checks optimistic by more than 2 ps; SS 5598 slacks compared, 186 without a check on either side, 0 checked by the model alone; FF 5598 slacks compared, 186 without a check on either side, 0 checked by the model alone
    worst optimistic port checks:
      SS ring_rst_n setup (fall): flat 1057.53 ps, model 9603.40 ps, +8545.88 ps
      FF ring_rst_n setup (fall): flat 1133.09 ps, model 9645.35 ps, +8512.26 ps
      SS mac_rst_n setup (fall): flat 1063.30 ps, model 2079.71 ps, +1016.41 ps
      SS axi_rst_n setup (fall): flat 899.47 ps, model 1138.57 ps, +239.10 ps
      SS cpl_valid min (rise): flat 153.97 ps, model 224.95 ps, +70.97 ps
      SS cpl_data[17] min (rise): flat 238.19 ps, model 306.98 ps, +68.79 ps
    make: *** [mk/handoff.mk:76: handoff-model-check] Error 1

On the early and late models built from them:

::

    HANDOFF model_build slow: 5440 tables moved, largest by 8545.9 ps; build/handoff/models_h3/views/tss_slow_early.lib, build/handoff/models_h3/views/tss_slow_late.lib
    HANDOFF model_build fast: 5440 tables moved, largest by 8512.3 ps; build/handoff/models_h3/views/tss_fast_early.lib, build/handoff/models_h3/views/tss_fast_late.lib
    HANDOFF model_check: PASS 0 port checks optimistic by more than 2 ps; SS 5598 slacks compared, 186 without a check on either side, 0 checked by the model alone; FF 5598 slacks compared, 186 without a check on either side, 0 checked by the model alone

The 186 slacks without a check are the 29 outputs tied constant and the hold of the four
reset inputs, which neither the flat block nor a model checks.

================================  ==================================  ======================================
Interface                         1.0 models, optimistic (SS / FF)    early and late models, difference
================================  ==================================  ======================================
west AXI read master              66.6 / 39.6 ps, output min          within 0.01 ps both ways, SS and FF
west commands and completions     71.0 / 41.9 ps, output min          within 0.01 ps
east MAC ports                    64.7 / 33.5 ps, output min          within 0.01 ps
north register ring               43.6 / 24.3 ps, output min          within 0.01 ps
resets                            8,545.9 / 8,512.3 ps, setup         0.00 ps
================================  ==================================  ======================================

The 1.0 models were also up to 49.0 ps (SS) and 34.0 ps (FF) optimistic in input setup,
both at ``cpl_ready``, and up to 22.0 ps in input hold. The reset inputs end on
synchronizers under a 1,250 ps ``set_max_delay`` that ignores clock latency, which
``write_timing_model`` turned into a setup arc against the whole period of each input's
clock. The new setup arc of ``ring_rst_n`` is 8.58 ns against the 10 ns ``ring_clk``.
At SS the characterization raised the input setup constraints by 14 to 49 ps and the hold
constraints by 4 to 22 ps, put the early clock-to-output 37 to 71 ps below the 1.0 delay,
and moved the late one by -4.9 to +10.6 ps (``models/offsets_slow.tsv``).

The check seen to fail
----------------------

Besides the 1.0 models, the check was given a copy of the early models with the hold arc of
``cmd_valid`` deleted and the clock-to-output of ``cpl_valid`` made 3 ps later:

::

    HANDOFF model_check: FAIL 2 port checks optimistic by more than 2 ps; ...
      fault: SS: cmd_valid hold_rising from core_clk is in one model of the pair only
      fault: FF: cmd_valid hold_rising from core_clk is in one model of the pair only
      FF cpl_valid min (worse): flat 72.68 ps, model 75.69 ps, +3.00 ps
      SS cpl_valid min (rise): flat 153.97 ps, model 156.97 ps, +3.00 ps

The hold slack of ``cmd_valid`` did not change there, since OpenSTA took the late file's
arc, which is why the check compares the arcs of the two files. A model table with one row
removed, and one with a row cut short, gave ``fault: SS: model slacks lack 1 and add 0
ports (mac0_rrdy)`` and ``fault: FF: ... has no setup_fall_ps in line 725``, and missing
flat data gave ``fault: SS: no flat port slacks``. Each ended in ``FAIL`` with exit status 1.

What was not checked
--------------------

The bar holds at the SDC's own conditions only: 5 fF on every output and
``BUFx4_ASAP7_75t_L`` on every input, the case analysis of ``func`` and the budgets of the
stand-alone SDC. Away from them the arcs follow ``write_timing_model``'s load tables and
scalar constraints. One run with 20 fF on every output and ``BUFx2_ASAP7_75t_L`` on every
input but the clocks (a scratch copy of the SDC, flat and wrapper timed again) failed the
bar:

::

    HANDOFF model_check: FAIL 1240 port checks optimistic by more than 2 ps; ...
      FF ring_out_data[0] max (fall): flat 4569.97 ps, model 4593.23 ps, +23.26 ps

The outputs' max was then up to 23.3 ps optimistic (ring outputs at FF, 14.5 ps at the MAC
outputs), input setup up to 7.3 ps, and output min up to 19.6 ps pessimistic. The output difference
was not traced to its cause. The 1.0 models, in the same run, were up to
71.9 ps optimistic outside the reset inputs.

Run handoff_range characterizes and checks the models over 1 to 20 fF and ``BUFx2`` to ``BUFx8`` drivers.

Not checked either: ``shift`` (no arcs, and the top times the scan ports flat); the clock
tree arcs (insertion delays), which are the 1.0 values; the models in a timer other than
OpenSTA 3.1.0; a top that derates the model's cell; and the layout of release 1.1, which
the ECO flow has not written yet. The flat reference is the bare OpenSTA session, which
matched sign-off's worst slacks within 0.31 ps, not sign-off's own timer at every port.
