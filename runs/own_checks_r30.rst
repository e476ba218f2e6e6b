own_checks_r30: the own checks with release 3.0's bars
=======================================================

Release 3.0 adds four bars to the own checks (Symi-TSS specification,
Release 3.0, Targets and Levers). Each is a make variable in mk/own.mk.

==========================  =====================  ===========================================================
check                       bar                    what it reads
==========================  =====================  ===========================================================
``cell_power`` (new)        ``OWN_CELL_POWER_MW``  the sign-off run in ``OWN_SIGNOFF``: ``power_mw`` less
                            = 22.2 mW              ``macro_power_mw`` from report.json, and the sum over the
                                                   non-macro instances of power/instances.tsv, which must agree
                                                   within 0.01 mW
``hold_buffers``            ``OWN_HOLD_AREA_UM2``  the area of the ``hold<N>`` buffers, beside the 10% share
                            = 615 um2
``clock_tree``,             ``OWN_SRAM_GATES``     for each macro ``clk``, the ICG in the macro's own wrapper
``clock_slew``              = 12                   whose ``GCLK`` drives it through a branch buffer; the
                                                   insertion delay at the SRAM pin (350 ps) and the transition
                                                   at the gate's ``CLK`` and ``GCLK`` and at the pin (the SDC's
                                                   125 ps), listed in ``*_sram_gates.tsv``
``spare_check``             ``OWN_SPARE_LEAF_UM``  after the tree, each ``mac_clk`` and ``ring_clk`` spare
                            = 40 um                flip-flop to the nearest ungated leaf net of its domain
==========================  =====================  ===========================================================

``cell_power`` fails on a missing report, instance table or figure, on a
power check that did not pass, on a corner other than TT, on a cell that is
neither a kit cell nor one of the sign-off's macros, and when the run's copy
of the layout (``layout/final.odb``) differs from ``OWN_DB``. We compare the
copy and not the run's list of inputs, because a configuration with a
``frozen`` table also lists its start database there, and release 2.1's
report would then pass for release 2.0's layout.

We take a domain's spare flip-flops to be the ones that an ECO on that
domain's logic would use, that is the nearest free spare flip-flop to each of
the domain's registers. Before the tree no leaf nets are built, so the bar
applies to the final stage only and CI's global-stage run reports without it.

No release 3.0 layout existed when these runs were made, so every run below
is on release 2.1's layout (release21, read only) or on copies doctored from
it.

Release 2.1 against the 3.0 bars
--------------------------------

``make own-checks`` ran on release21 with two threads::

    R=/var/cache/tss-r21/main/build/flow/results/asap7/tss
    make own-checks OWN_THREADS=2 OWN_DB=$R/release21/6_final.odb OWN_SCAN_DESIGN=$R/release21/6_final.v \
        OWN_SCAN_REPORT=$R/release21/scan_chains.rpt OWN_SYNTH_NETLIST=$R/patched/1_2_yosys.v \
        OWN_FLOORPLAN_DB=$R/base/2_floorplan.odb OWN_LOGS=/var/cache/tss-r21/main/build/flow/logs/asap7/tss/release21 \
        OWN_SIGNOFF=/var/cache/tss-r21/main/build/signoff/tss21 OWN_SPARE_USED=$R/release21/used_spares.tsv

It failed, as it must, on the three bars that release 2.1 does not meet. The
four unchanged checks (scan shift, four-state reset, Vt mix, utilization)
pass with the same figures as in 2.1's release run, and so does the spare
check, whose new figure is within its bar. The lines are in
runs/own_checks_r30/release21_summary.txt.

.. code-block:: text

   OWN cell_power: FAIL 24.74 mW at TT on test=workload,seed=1 in func (power_mw 113.24 less macro_power_mw 88.50;
       sum over 287859 non-macro instances in power/instances.tsv 24.74), limit 22.2 mW, ...
   OWN hold_buffers: FAIL 1229.9 um2 in 12063 buffers, 7.24% of 16988 um2 standard-cell area (8 hold repair runs
       logged, 12063 buffers inserted), limits 615 um2 and 10%, ...
   OWN clock_tree: FAIL slow FAIL 0 SRAM clock gates on 12 SRAMs, 12 expected (first miss:
       u_ctx_store.bank\[0\].ram.ram/clk: no gate up to the port core_clk); ...
   OWN clock_slew: FAIL func slow FAIL 0 SRAM clock gates on 12 SRAMs, 12 expected ...
   OWN spare_check: PASS ... 16 mac_clk spare flip-flops within 14.4 um, 4 ring_clk spare flip-flops within
       15.2 um of an ungated leaf net of their domain (limit 40 um); 0 misses; ...

==============================  ==================  ===================  ===============
figure                          release 2.1         release 3.0 bar      2.1 against it
==============================  ==================  ===================  ===============
standard-cell power, TT         24.74 mW            22.2 mW              fail
hold-buffer area                1,229.9 um2         615 um2              fail
SRAM clock gates                0 of 12             12                   fail
``mac_clk`` spare reach         14.4 um (16 flops)  40 um                pass
``ring_clk`` spare reach        15.2 um (4 flops)   40 um                pass
==============================  ==================  ===================  ===============

Seen to fail
------------

Besides release 2.1 itself, each new bar was run on bad inputs. The lines are
in runs/own_checks_r30/bad_inputs.txt.

tests/cases/power_report.py writes copies of a sign-off run's report.json,
each broken in one way, with links to the run's instance table and layout
copy. tests/cases/sram_gates.tcl puts an ``ICGx1`` named as the wrapper names
it in front of each SRAM's clock buffer on a copy of release21 (``SKIP=1``
leaves the first SRAM without one, ``OUTSIDE=2`` names the second outside its
wrapper). Its new nets are not routed, and the clock runs on these copies
read the tss21 run's SS parasitics at both corners, so their figures are of
the test only.

=====================================================  ===================================================
check and input                                        result
=====================================================  ===================================================
cell_power, tss21 at 25 mW                             pass, 24.74 mW
cell_power, ``power_mw`` removed                       fail, no figure power_mw
cell_power, ``macro_power_mw`` raised by 1 mW          fail, 23.737 and 24.737 mW differ
cell_power, power check marked failed                  fail
cell_power, power at corner FF                         fail
cell_power, instance table missing                     fail, missing input
cell_power, tss21 against release 2.0's layout         fail, the run's layout copy differs
cell_power, no bar                                     fail, OWN_CELL_POWER_MW is not set
hold_buffers, release21 at 1,300 um2                   pass, 1,229.9 um2
hold_buffers, no bar                                   fail, OWN_HOLD_AREA_UM2 is not set
spare_check, release21 at 10 um                        fail, 3 misses (14.44 um ``mac_clk``, 10.75 and
                                                       15.23 um ``ring_clk``)
spare_check, final stage without a bar                 fail, OWN_SPARE_LEAF_UM is not a distance
spare_check, release 2.1's global placement, no bar    pass, as CI runs it
clock_tree, twelve gates                               pass, 12 gates, insertion at the SRAMs 246 to 307 ps
                                                       at SS
clock_tree, ``SKIP=1 OUTSIDE=2``                       fail, 10 of 12 (no gate up to the port core_clk;
                                                       a gate outside the wrapper)
clock_slew, twelve gates                               pass in both modes at SS and FF, worst 39.1 ps at a
                                                       gate's ``CLK``
clock_slew, ``SKIP=1 OUTSIDE=2``                       fail in both modes at SS and FF, 10 of 12
=====================================================  ===================================================

The clock transition runs read copies made by an earlier draft of
sram_gates.tcl with the same edits.

Open and not checked
--------------------

* None of the checks has run on a release 3.0 layout. The first ``make
  signoff`` of 3.0 runs them.
* The plan gives the spare reach on release20 as 268.5 um for ``mac_clk`` and
  272.3 um for ``ring_clk``. Those are the farthest spare cluster from any
  leaf net of the domain, taken over every cluster, and they cannot fall
  under 40 um while those trees sit at the east edge and under the north
  row. Measured as above, the spare flip-flops that the two domains would
  use are already within 14.4 and 15.2 um on release21. If 3.0 is to carry
  spare flip-flops of its own for these domains, the check has to be told how
  to find them.
* The hold-buffer check finds buffers by the resizer's ``hold<N>`` names and
  ``BUF`` or ``HB`` masters. A hold fix made in another way (a slower launch
  cell, a renamed buffer) is not counted as hold-buffer area.
* With ``scan_en`` at 1 in ``shift``, OpenSTA passes no clock edge through an
  ICG. The insertion figures come from ``func`` alone. The transitions in
  ``shift`` are the same as in ``func`` on release21, behind the gates of the
  units too.
