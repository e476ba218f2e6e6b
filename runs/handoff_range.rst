handoff_range: timing models over the top's range of loads and drivers
=======================================================================

The early and late models of release 1.1 were made exact at one condition only,
the SDC's ``BUFx4_ASAP7_75t_L`` on every input and 5 fF on every port. Each arc
of a functional port was moved by one constant, the setup and hold of the
inputs stayed scalars, and the clock arcs were ``write_timing_model``'s, taken
with an ideal transition at the clock pin. Away from that condition the models
were known to be optimistic (run handoff_models, 23.3 ps at 20 fF with
``BUFx2_ASAP7_75t_L``). The integration notes now give a range of port loads
(1 to 20 fF) and input drivers (``BUFx2_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_L``),
and ``make handoff-models`` characterizes the models at every point of a grid
over it: loads of 1, 5, 10 and 20 fF, each with ``BUFx2``, ``BUFx4`` and
``BUFx8`` (LVT) on the functional inputs, twelve points at SS and at FF. The
clock pins keep the SDC's driver and load, and the clock arcs are taken at
the transition that it gives.

What the grid showed
--------------------

The first flat sessions set each grid point with ``set_load`` on the ports, as
the stand-alone SDC does. Their slacks at ``cmd_valid`` were the same at 1, 5,
10 and 20 fF, and at ``cpl_ready`` the same at 1 and 5 fF. In OpenSTA 3.1.0 the
load that a port's driver sees is the larger of the port's ``set_load`` and
the extracted capacitance of its net, not their sum. A one-buffer case with a
10 fF port net and ``BUFx2_ASAP7_75t_L`` as driving cell gave, after
``sta::delays_invalid``:

::

    L=0 slew 67.355370 arr 28.689486
    L=5 slew 67.355370 arr 28.689486
    L=10 slew 67.355370 arr 28.689486
    L=20 slew 122.408379 arr 53.890991
    L=40 slew 237.998093 arr 104.803413

The same held at an output port. Every functional input net of the block has
more than 5 fF (5.7 to 25.3 fF at SS), so the flat sessions of the stand-alone
SDC, against which the 1.1 models were made exact, saw no external load at
any input, and at an output the larger of 5 fF and the net's own capacitance. The grid's flat sessions
therefore add each load to a copy of the SPEF, as a capacitor at the port node
(``scripts/handoff/spef_load.py``), one corner and load a session, and set
the ports' own load to 0. The wrapper has no parasitics, and there
``set_load`` adds.

Three more things came up on the way. Without ``sta::delays_invalid``, a
``set_load`` on a port after the first timing update was not always seen (the
same case without parasitics kept its first slew at 10 and 20 fF). OpenSTA
looks a model's clock-to-output table up at the port's load plus the output
pin's own capacitance (7.9 fF at ``mac0_data_abort``), which the fit of the
wrapper's slacks at the four loads showed, so the table's index points are
placed there. And reading an arrival property before the first full update
crashed ``sta`` (segmentation fault), so the scripts call ``worst_slack``
first.

What the models now hold
------------------------

``model_build.py`` sets each arc so that the wrapper gives the flat slack at
every grid point. Setup and hold become tables in the input's transition,
with an index point at the transition of each grid point (twelve a table, or
fewer where two lie within 0.01 ps and share the larger constraint). The
clock-to-output tables get the four loads, each plus the pin's own
capacitance, as index points. The clock tree arcs are the flat block's
earliest and latest register clock arrival less the wrapper's arrival at the
pin, both with the SDC's ``BUFx4_ASAP7_75t_L``. At SS
``core_clk`` now reads 188.0 to 273.6 ps for a rising clock, against 207.1 to
263.1 ps in ``write_timing_model``'s view.

A table in the input transition cannot tell a weak driver on a light load
from a strong one on a heavy load that gives the same transition. With the
load in the SPEF the constraints that the grid asks for are nearly smooth in
the transition: at SS the hold of ``cmd_valid`` (25.3 fF) falls from 149.3 ps
at 47.3 ps to 144.3 ps at 75.5 ps (``BUFx8`` from 1 to 20 fF) and is 146.2 ps at
83.6 ps (``BUFx4`` at 1 fF). The first build of this kind was exact at the
twelve points, and a run between them (2.5, 7.5 and 15 fF, each with
``BUFx3_ASAP7_75t_L`` and ``BUFx6f_ASAP7_75t_L``, six more points a corner, on
the flat sessions of ``make handoff-models`` with that grid) failed it:

::

    HANDOFF model_check: FAIL 2 port checks optimistic by more than 2 ps; SS 33588 slacks compared at 6 grid points, ...
      FF cmd_valid setup (fall) at BUFx3_ASAP7_75t_L 15 fF: flat 346.94 ps, model 349.38 ps, +2.44 ps
      SS cmd_valid setup (fall) at BUFx3_ASAP7_75t_L 15 fF: flat 99.16 ps, model 101.48 ps, +2.32 ps

Leaving one grid point out of a table and interpolating it from its two
neighbours missed its value by up to 2.77 ps (SS, ``ring_in_data[1]`` setup)
and that of ``cmd_valid``'s falling setup at FF by 2.39 ps, the same order as
the miss between the points. ``model_build.py`` now raises every entry of a
constraint table by that table's own largest miss. The clock-to-output tables
missed by at most 1.1 ps that way, and by at most 0.69 ps between the points,
so they get no margin.

Runs
----

Layout release11 from the release 1.1 build, read in place and written to
``build/handoff/range-r11``, with 4 threads:

::

    make -f mk/handoff.mk handoff HANDOFF_RESULTS=/var/cache/tss-r11/main/build/flow/results/asap7/tss/release11 \
        HANDOFF_VIEWS=/var/cache/tss-r11/main/build/flow/views/release11 \
        HANDOFF_SIGNOFF=/var/cache/tss-r11/main/build/signoff/tss_eco/report.json \
        HANDOFF_OUT=build/handoff/range-r11 HANDOFF_LAYOUT=release11 HANDOFF_THREADS=4
    make -f mk/handoff.mk handoff-model-check (same variables) HANDOFF_MODEL_RUN=model_r11 \
        HANDOFF_MODEL_EARLY='/var/cache/tss-r11/main/build/flow/views/release11/tss_%_early.lib' \
        HANDOFF_MODEL_LATE='/var/cache/tss-r11/main/build/flow/views/release11/tss_%_late.lib'

``make handoff`` took 18 min 20 s: the stand-alone SDCs 5 min 25 s, their check
2 min 40 s, ``handoff-models`` 8 min (four SPEF copies in 30 s, then eight
flat sessions four at a time, each about 1 min 50 s to read the block and
30 s a grid point), the model check 20 s and the skew table 2 min. The check
of the 1.1 models took 17 s. The stand-alone SDC came out the same as that of
the release 1.1 hand-off, and the flat grid data the same as in a development
run on the same inputs.

::

    HANDOFF sdc_check: PASS worst difference 0.39 ps of 1.0 ps against /var/cache/tss-r11/main/build/signoff/tss_eco/report.json; ...
    HANDOFF model_build slow: 5464 tables over 12 grid points (drivers BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L, loads 1 5 10 20 fF), largest offset 8574.5 ps, 0 input transitions merged, constraint margins up to 2.77 ps, output slacks differ by up to 0.00 ps between drivers; ...
    HANDOFF model_build fast: 5464 tables over 12 grid points (...), largest offset 8526.6 ps, 32 input transitions merged, constraint margins up to 2.61 ps, output slacks differ by up to 0.00 ps between drivers; ...

The largest offsets are those of the reset inputs' setup arcs, as in run
handoff_models.

On the 1.1 models:

::

    HANDOFF model_check: FAIL 1870 port checks optimistic by more than 2 ps; SS 67176 slacks compared at 12 grid points, 2232 without a check on either side, 0 checked by the model alone; FF 67176 slacks compared at 12 grid points, ...
    worst optimistic port checks:
      SS axi_rdata[148] setup (rise) at BUFx2_ASAP7_75t_L 20 fF: flat 179.50 ps, model 246.00 ps, +66.50 ps
      SS axi_rdata[144] setup (rise) at BUFx2_ASAP7_75t_L 20 fF: flat 189.51 ps, model 255.56 ps, +66.05 ps
      SS axi_rdata[130] setup (rise) at BUFx2_ASAP7_75t_L 20 fF: flat 195.56 ps, model 261.51 ps, +65.95 ps
    make: *** [mk/handoff.mk:117: handoff-model-check] Error 1

At FF the worst was ``ring_out_data[0]`` max (fall) at 20 fF, flat
4557.08 ps against 4593.23 ps in the model, +36.15 ps.

On the models built from the same layout and views, at the grid and in the
run between its points (same flat sessions as above, flat data of the earlier
``make handoff-models`` with that grid):

::

    HANDOFF model_check: PASS 0 port checks optimistic by more than 2 ps; SS 67176 slacks compared at 12 grid points, 2232 without a check on either side, 0 checked by the model alone; FF 67176 slacks compared at 12 grid points, ...
    not compared: 3 clock ports
    not compared: 50 scan ports
    HANDOFF model_check: PASS 0 port checks optimistic by more than 2 ps; SS 33588 slacks compared at 6 grid points, 1116 without a check on either side, 0 checked by the model alone; FF 33588 slacks compared at 6 grid points, ...

The 2232 slacks without a check at each corner are, at each of the twelve
points, the 29 outputs tied constant and the hold of the four reset inputs.

Worst optimism of each corner, and the pessimism left:

==============================================  ==============  ==============
Models                                          SS              FF
==============================================  ==============  ==============
1.1, optimistic by, over the grid               66.50 ps        36.15 ps
1.1, at the SDC's driver and 5 fF               17.88 ps        13.26 ps
new, optimistic by, over the grid               0.00 ps         0.00 ps
new, pessimistic by, over the grid              2.77 ps         2.61 ps
new, optimistic by, between the grid points     0.69 ps         0.69 ps
new, pessimistic by, between the grid points    4.42 ps         4.53 ps
==============================================  ==============  ==============

The 1.1 models at each grid point (``model_r11_points.tsv``), optimistic by:

======================  =====  ========  ========
Driver                  Load   SS        FF
======================  =====  ========  ========
``BUFx2_ASAP7_75t_L``   1 fF   22.82 ps  9.24 ps
``BUFx2_ASAP7_75t_L``   5 fF   32.87 ps  13.26 ps
``BUFx2_ASAP7_75t_L``   10 fF  45.38 ps  20.66 ps
``BUFx2_ASAP7_75t_L``   20 fF  66.50 ps  36.15 ps
``BUFx4_ASAP7_75t_L``   1 fF   14.67 ps  7.26 ps
``BUFx4_ASAP7_75t_L``   5 fF   17.88 ps  13.26 ps
``BUFx4_ASAP7_75t_L``   10 fF  22.96 ps  20.66 ps
``BUFx4_ASAP7_75t_L``   20 fF  33.04 ps  36.15 ps
``BUFx8_ASAP7_75t_L``   1 fF   14.67 ps  7.26 ps
``BUFx8_ASAP7_75t_L``   5 fF   17.88 ps  13.26 ps
``BUFx8_ASAP7_75t_L``   10 fF  22.96 ps  20.66 ps
``BUFx8_ASAP7_75t_L``   20 fF  33.04 ps  36.15 ps
======================  =====  ========  ========

At ``BUFx4_ASAP7_75t_L`` and 5 fF, the condition at which the 1.1 models were
made exact, they are 17.88 ps optimistic at ``ring_out_data[0]`` (SS, max),
since their reference did not see the 5 fF on a net that already had more.
The new models' pessimism at the grid points is the margin of the constraint
tables (largest at ``ring_in_data[1]`` at SS), and, at FF, ports where two
grid points give input transitions within 0.01 ps of each other and share
one index point, for example ``cmd_data[61]`` at 47.79 and 47.80 ps
(``BUFx2`` at 5 fF, ``BUFx4`` at 20 fF), whose hold differs by 0.50 ps between
the two. Between the points the largest optimism left is that of the
clock-to-output delays at the MAC outputs (0.69 ps, output min).

The check seen to fail
----------------------

Besides the 1.1 models, the check was given a copy of the new models in which
the late clock-to-output table of ``cpl_valid`` (rising) was lowered by 3 ps
at its 20 fF index point only, at both corners:

::

    HANDOFF model_check: FAIL 2 port checks optimistic by more than 2 ps; ...
      SS cpl_valid max (rise) at BUFx2_ASAP7_75t_L 20 fF: flat 458.71 ps, model 461.71 ps, +3.00 ps
      FF cpl_valid max (rise) at BUFx2_ASAP7_75t_L 20 fF: flat 585.96 ps, model 588.96 ps, +3.00 ps

The other loads stayed within the bar. A model slack table with the
``BUFx8`` 10 fF rows removed gave ``fault: SS: the flat block and the model were
timed over different grid points`` and ``fault: SS: model slacks over the grid
lack 1017 and add 0 ports at BUFx8_ASAP7_75t_L 10 fF``. Each ended in ``FAIL``
with exit status 1 (2 from make).

What was not checked
--------------------

Between the grid points only the one run at 2.5, 7.5 and 15 fF with
``BUFx3`` and ``BUFx6f`` speaks for the models, and ``make handoff`` does not
repeat it. Nothing was checked outside the range, and the clock pins were
checked at the SDC's driver only. The output
transitions of the models stay ``write_timing_model``'s and were not compared.
The flat reference is the bare OpenSTA session with the loads in the SPEF, not
sign-off's own timer, and whether that timer reads the SDC's port loads as
OpenSTA does was not examined. The own clock
transition check was not run at the stated bound here. The transition at the
clock pins and the worst transition in the tree (121.6 ps at
``clkbuf_0_core_clk/A`` at SS) come from the flat session of this run. The
models were read in OpenSTA 3.1.0 only, and ``shift`` has no arcs.
