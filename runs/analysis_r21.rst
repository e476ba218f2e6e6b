analysis_r21: where release 2.1's power and area are
=====================================================

Release 3.0 takes each power and area lever only where an analysis of
release 2.1's layout shows its saving (Symi-TSS specification, Release 3.0
power and area recovery respin, Where the power and area are). This record
is that analysis. It reads the signed-off layout ``release21`` of the release
run at 1e78764 and that run's sign-off folder ``signoff/tss21`` (power run,
workload activity and extracted parasitics), all read only. The tables are in
``runs/analysis_r21/``, each with its generator in its first line. The same
target runs on a 3.0 layout by naming its build folder, variant and sign-off
folder.

Commands
--------

::

    make -j3 analysis ANALYSIS_BUILD=/var/cache/tss-r21/main/build ANALYSIS_LAYOUT=release21 \
        ANALYSIS_SIGNOFF=/var/cache/tss-r21/main/build/signoff/tss21

One ``openroad -python`` session (``scripts/analysis/layout.py``, 7 s)
classes every instance, traces each flip-flop's clock pin to a clock gate or
to its root, follows every ``hold<N>`` buffer forward to the pins its chain
ends on, and traces every ``SI`` pin back to the flip-flop that launches it.
It takes the own checks' rules: sequential masters as the spare check finds
them, taps, fill and decap as ``own_is_standard`` leaves them out, and hold
buffers by the name ``hold<N>`` as the hold-buffer check counts them. Three
timing sessions of one thread each then read sign-off's FF or SS SPEF with the
project's constraints: the worst hold path at FF to every hold-repaired
functional endpoint (``tss_func.sdc``) and to every ``SI`` pin
(``tss_shift.sdc``), and the setup slack at SS at every cell's outputs. Three
Python scripts read those with sign-off's ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json``. The run took 105 s with
``-j3``. Lines from its summary::

    standard cells 16988.0 um2, hold buffers 12063 (1229.9 um2)
    analysis: 1292 hold paths to 1292 endpoints
    analysis: 15672 hold paths to 15672 endpoints
    analysis: setup slack at the outputs of 119341 cells
    standard cells 24.737 mW (sign-off power_mw less macro_power_mw 24.737); SRAM model 28.503 mW, added 60.000 mW
    ICGx1 internal and leakage energy 0.425 + 1.287 x P(ENA) fJ per cycle over 181 gates
    SRAM clock energy 25.824 mW; gates exactly on ce would save 19.376 mW after their own
    gate candidates: 366 groups, 7728 flops, 5.753 to 10.612 mW of 12.632 mW clock power on 8189 ungated flops
    scan links: 15670 links, 7794 with capture later than launch (tree skew), 5859 hold buffers on them

The timing sessions read sign-off's copy of the SEQ Liberty
(``signoff/tss21/liberty``), whose ``ICGx1`` clock arc has no ``when``
condition. With the kit's own file, ``scan_en`` held at 1 in
``tss_shift.sdc`` stops the clock at every gate, and in a trial session 7,674
of the 15,864 ``SDFH`` clock pins (the 194 spares on their ties among them)
had no clock arrival. With the copy, the worst shift hold slack at FF
is 8.07 ps, as sign-off's ``hold_slack_shift_FF_ns`` (0.008072). A run on a
missing sign-off folder stops at the first session::

    analysis: missing ANALYSIS_SPEF /var/cache/tss-r21/main/build/signoff/none/parasitics/FF.spef
    make: *** [mk/analysis.mk:32: build/analysis/failtest/hold_func.tsv] Error 1

Power by group
--------------

Sign-off's power run (workload ``test=workload,seed=1``, 49,573 ``core_clk``
cycles, TT, func) gives 113.24 mW. Its instance table holds the twelve SRAMs
at the model's own power, 28.50 mW, and ``macro_power_mw`` (88.50 mW) adds
the 5 mW per macro of the limits' ``power.macro_mw``, so the SRAMs' share is
88.50 mW and the standard cells draw 113.24 less 88.50 = 24.74 mW. The groups
below sum to that figure to the third decimal (``power_groups.tsv``).

================================  =======  ===========  ============  ==========  ========
group                               cells  internal mW  switching mW  leakage mW  total mW
================================  =======  ===========  ============  ==========  ========
clock tree buffers and inverters    3,762        4.254         4.267       0.126     8.647
clock gates (ICGx1)                   181        0.066         0.005       0.001     0.072
flip-flops                         15,670        9.333         0.442       0.043     9.819
hold buffers                       12,063        0.103         0.119       0.000     0.223
repair buffers                      6,325        0.356         2.126       0.011     2.493
port buffers                          966        0.051         0.090       0.001     0.141
other logic                        81,851        1.518         1.711       0.112     3.340
spares (15 in use) and ties         1,387        0.001         0.000       0.002     0.003
standard cells                    122,205        15.68          8.76       0.295     24.74
SRAM model                             12        25.89         1.066       1.547     28.50
SRAM, sign-off's 5 mW per macro        12                                            60.00
total                                            41.57          9.83       1.842    113.24
================================  =======  ===========  ============  ==========  ========

The clock tree with its gates (8.72 mW) and the flip-flops (9.82 mW) match
sign-off's ``clock_power_mw`` and ``sequential_power_mw``, and the rest
(6.20 mW) its ``combinational_power_mw``. The split is that of release 1.0
(8.8, 9.8 and 6.1 mW) within 0.1 mW. Of the tree, 7.19 mW is in the builder's
1,651 buffers, 0.77 mW in the 999 skew trim buffers and 0.33 mW in 1,081
dummy loads (``clock_tree.tsv``). Leakage is small. The standard cells leak
0.295 mW in all, 0.125 mW of it in the SLVT tree buffers.

Of the SRAM model's 28.50 mW, 25.82 mW is its clock energy. The model charges
1.345 pJ on each rising and each falling ``clk`` edge whatever ``ce_in`` is,
2.69 pJ per ``core_clk`` cycle and 2.152 mW per macro at the 800 MHz that the
activity gives every macro's ``clk``. The rest is 1.07 mW of ``rd_out``
switching, 1.55 mW of leakage and 0.07 mW of pin energy.

SRAM accesses
-------------

Each macro's ``ce_in`` changes only on ``core_clk`` edges in the zero-delay
workload, so its static probability in ``activity.tcl`` is the share of
cycles with an access. A gate enabled exactly on ``ce`` leaves the macro
clocked in those cycles only. The saving is the model's clock energy and its
branch buffers in the other cycles, less an ``ICGx1`` at that enable
(``sram_access.tsv``).

=======================  ==================  ================  =================  =========
macro                    accesses per cycle  writes per cycle  clocked off share  saving mW
=======================  ==================  ================  =================  =========
``u_ctx_store.bank[0]``               0.167             0.048              0.833      1.804
``u_ctx_store.bank[1]``               0.174             0.052              0.826      1.787
``u_ctx_store.bank[2]``               0.177             0.050              0.823      1.786
``u_ctx_store.bank[3]``               0.164             0.049              0.836      1.815
``u_ctx_store.bank[4]``               0.142             0.040              0.858      1.857
``u_ctx_store.bank[5]``               0.135             0.036              0.865      1.873
``u_ctx_store.bank[6]``               0.181             0.055              0.819      1.772
``u_ctx_store.bank[7]``               0.195             0.059              0.805      1.742
``u_payload.g_bank[0]``               0.426             0.252              0.574      1.243
``u_payload.g_bank[1]``               0.426             0.252              0.574      1.246
``u_payload.g_bank[2]``               0.436             0.262              0.564      1.226
``u_payload.g_bank[3]``               0.436             0.262              0.564      1.224
all twelve                                                                            19.38
=======================  ==================  ================  =================  =========

The context banks see 1.34 accesses per cycle over eight and the payload
banks 1.72 over four. Of the 19.38 mW, 19.24 mW is the model's clock energy
and 0.14 mW the branch buffers' power, less 0.007 mW for the twelve gates.

Clock gating by unit
--------------------

A flip-flop counts as gated when its clock pin reaches an ``ICGx1`` output
through buffers (``clock_gating.tsv``, with each gate's enable in
``clock_gates.tsv``).

======================  =====  =====  =====  =======================  ========
unit                    flops  gated  gates  mean enable probability  flops mW
======================  =====  =====  =====  =======================  ========
``u_prefetch``          3,974  1,728     65                    0.126     2.571
``g_port[0].u_issue``   2,622  1,803     17                    0.058     1.135
``g_port[1].u_issue``   2,615  1,803     17                    0.058     1.119
``u_picker``            1,737      0      0                              1.779
``u_payload``           1,405  1,280      7                    0.205     0.798
``u_ctx_store``         1,367      0      0                              1.403
``g_port[N].u_credit``    904    768     64                    0.007     0.142
``u_cpl_queue``           397      0      0                              0.399
``u_registers``           230     99     11                    0.002     0.131
``u_ctx_update``          150      0      0                              0.157
``u_intake``              137      0      0                              0.136
``u_ring``                104      0      0                              0.015
top and resets             28      0      0                              0.034
======================  =====  =====  =====  =======================  ========

Of 15,670 flip-flops, 7,481 are gated and 8,189 sit on ungated leaves. The
gates' enables are low except the AXI read data gate
(``u_prefetch.u_axi_read_master.u_r_data_gate``, 0.84) and the payload write
data gates (0.25 to 0.26). The chunk table's 64 gates run at 0.001 to 0.004,
the credit return's 64 at 0.007, the FIFO rows at 0.04 to 0.06 and the
frame issue stages at 0.07.

On an ungated leaf an ``SDFHx1`` takes 1.254 fJ of clock energy per cycle
(the median over ungated flops whose ``QN`` never toggles) and its share of
the leaf driver another 0.790 fJ, 12.63 mW over the 8,189. A gate over a
register (the flops of one name less its last index) must be enabled at
least in the cycles in which its busiest bit changes and at most in every
cycle in which some bit changes, which the per-pin activity bounds by the sum
over its bits. The 366 registers of four or more flops that save power after
the gate's own give 5.75 to 10.61 mW (``gate_candidates.tsv``). The largest
are the context store's write queue data (``u_ctx_store.entry_data``, 1,024
flops, up to 1.51 mW), the picker's held contexts (332 per port, up to 0.41
mW each), the completion queue (336 flops that never change in this
workload, 0.55 mW) and the chunk table's fill slots (0.20 mW). For the first
three the lower bound is zero, because the toggle shares of their bits add up
to more than one. The RTL's own load enables decide where in the range a gate
lands, and an enable that also loads unchanged values saves less than both.

Hold repair by class
--------------------

The 12,063 ``hold<N>`` buffers are 12,033 ``HB4xp67``, 26 ``HB1xp67`` and 4
``BUFx2``. The tree-stage repair lifts the dont-use on ``HB*``
(``flow/scripts/cts_repair.tcl``), so hold is not repaired with chains of
ordinary buffers, as the specification's account of release 2.1 has it, but
with one kit delay cell per endpoint. 12,622 of the 12,790 pins that a chain
ends on have one buffer. Each buffer is counted in the class of
the tightest worst hold path through it at FF (``hold_classes.tsv``).

=============  ==================  ==========  =======  ========  ==============  ===============  ==========================  =======================
class          repaired endpoints  from ports  buffers  area um2  launch mean ps  capture mean ps  checked difference mean ps  tree difference mean ps
=============  ==================  ==========  =======  ========  ==============  ===============  ==========================  =======================
scan input                 11,435          18   11,321   1,154.2           153.1            176.9                        23.8                      0.2
functional D                  874         335      545      55.6           159.1            183.6                        24.5                      9.4
SRAM input                    201           0      189      19.3           158.8            194.8                        36.1                     10.1
output port                     2           0        0       0.0           158.9            155.3                        -3.6                    -30.2
no worst path                                        8       0.8
=============  ==================  ==========  =======  ========  ==============  ===============  ==========================  =======================

Launch is the early clock arrival at the launching register and capture the
late one at the capturing register, as the hold check takes them. The
checked difference ranges from -5.1 to 55.7 ps on scan inputs, 3.1 to 40.2 ps
on functional D pins and 13.9 to 46.1 ps on SRAM inputs. Most of it is the
derates: with both arrivals late the tree's own difference is 0.2 ps on
average for scan links (-30.4 to 39.9), 9.4 ps for functional D (-21.5 to
35.8) and 10.1 ps for SRAM inputs (-11.4 to 20.4). The reconvergence credit
returns 14.9 ps on scan links on average and 4 to 7 ps on the others.

The SRAM inputs are a small class. Of the 1,656 macro input pins only 201
carry a hold buffer, all on payload banks 2, 3 and 1 (138, 58 and 5 pins),
with 189 buffers and 19.3 um2. Of the 545 functional D buffers, 443 are on
paths from input ports (the AXI read data into ``beat_data`` and the command
inputs, with their 0 ps minimum input delay at the mean clock arrival) and
102 between registers. Scan links take 94% of the buffers and of the area.

Scan links by the tree's own difference (capture less launch, both late, at
FF in shift; ``scan_links.tsv``):

==============  ======================  ======  ========  =======  ==============  =============================
links           capture less launch ps   links  buffered  buffers  credit mean ps  slack without buffers mean ps
==============  ======================  ======  ========  =======  ==============  =============================
within a leaf                 -10 to 0   2,848     1,477    1,477            22.3                           22.2
within a leaf                  0 to 10   2,981     1,549    1,549            22.4                           21.4
between leaves               below -10     345       296      296             5.6                           16.0
between leaves                -10 to 0   4,511     3,732    3,732            13.6                           11.3
between leaves                 0 to 10   4,612     4,017    4,025            13.6                            6.5
between leaves            10 and above     373       364      382             5.1                          -11.8
all links                               15,670    11,435   11,461            16.5                           13.4
==============  ======================  ======  ========  =======  ==============  =============================

7,794 links have capture later than launch, with 5,859 hold buffers on them,
and 7,876 have capture earlier, with 5,602. The direction matters little,
because 95% of links lie within 10 ps either way. Between leaves 83% of the
links with capture earlier carry a buffer against 88% with capture later.
What decides a buffer is the repair margin (``HOLD_SLACK_MARGIN`` 20 ps)
against a bare link's slack at FF: about 22 ps within a leaf, where the
reconvergence credit returns the derates, and 8 ps between leaves. A link
needs a buffer when its slack less its buffer's delay is under 20 ps, and
that rule gives today's count within 2% in each kind of link. The
specification's figures for the re-order (about +5 ps at 40 ps of skew, +85 ps reversed) rest
on a skew that the links do not have.

Endpoints whose chain a smaller margin would leave out at FF
(``hold_margin.tsv``):

=========  ============  ====================  ==================
margin ps  scan buffers  functional D buffers  SRAM input buffers
=========  ============  ====================  ==================
20                  111                    11                   3
15                2,615                    63                   5
10                5,105                    97                  15
5                 7,469                   106                  31
0                 9,709                   111                  59
=========  ============  ====================  ==================

Cell area by class
------------------

Sign-off's ``cell_area_um2`` (16,988.03 um2) counts every placed cell except
fill, decap and taps, so spares, ties and port buffers are in it. The classes
sum to 16,988.0 um2 (``cell_area.tsv``).

======================  =======  ========  =====
class                     cells  area um2  share
======================  =======  ========  =====
flip-flops               15,670   5,719.0  33.7%
hold buffers             12,063   1,229.9   7.2%
clock tree buffers        3,762     616.4   3.6%
clock gates                 181      47.5   0.3%
repair buffers            6,325     601.5   3.5%
port buffers                966      70.6   0.4%
logic                    81,851   8,525.1  50.2%
spares                    1,358     176.8   1.0%
ties                         29       1.3   0.0%
standard cells          122,205  16,988.0   100%
taps (apart)              7,320     213.5
fill and decap (apart)  158,334  22,761.4
======================  =======  ========  =====

The repair buffers are the resizer's ``place<N>``, ``wire<N>``,
``load_slew<N>``, ``rebuffer<N>`` and ``split<N>`` cells. Nearly all answer
slew, capacitance and wire-length violations at placement
(``base/3_3_place_gp.log``: ``Inserted 5129 buffers in 1503 nets`` and
``Inserted 713 buffers in 534 nets``), and the setup repairs inserted 7. The tree
includes 999 skew trim buffers (72.8 um2) and 1,081 dummy loads (104.1 um2).

Levers
------

The table gives each lever's expected saving from these figures
(``levers.tsv``), with the standard cells and the SRAM model apart. Area is
standard-cell area.

===================================================  ===============  =============  ========
lever                                                       cells mW  SRAM model mW  area um2
===================================================  ===============  =============  ========
SRAM clock gates, enable exactly ``ce``                        -0.13         -19.24      +3.1
scan-link re-order, margin 20 ps                               -0.03              0      -266
scan-link re-order and a 10 ps scan margin                     -0.12              0    -1,041
10 ps scan margin alone                                        -0.06              0      -520
SRAM-input hold means, at most                                 -0.02              0       -19
functional short-path hold by sizing or Vt, at most            -0.01              0       -10
``recover_power`` downsizing, 100 ps at SS                     -0.09              0      -133
slower Vt (6,432 SLVT cells to LVT)                            -0.07              0         0
clock gates on flip-flop groups (366)                -5.75 to -10.61              0       +96
===================================================  ===============  =============  ========

The SRAM clock gates give 19.24 mW of the model's clock energy with an enable
exactly on ``ce``, enough for the 101.9 mW total on their own, and almost
nothing on the cells. The 3.0 RTL's context-bank enable is a superset of
``ce``, so its figure will be lower; that enable was not simulated here.

The re-order keeps each chain's flops and puts them in order of arrival leaf
by leaf, so the 24 chains cross between leaves 2,286 times and every other
link lies within a leaf. At the 20 ps margin the rule above then gives 8,892
links with a buffer against 11,503 today (-266 um2), because half the links
within a leaf still fall under the margin. With a 10 ps margin on scan links
the links within a leaf need none, and 1,293 are left (-1,041 um2). This
rests on FF alone. The 20 ps margin covers the difference between placement
parasitics at the tree stage and the routed layout, and hold at SS and TT and
after routing is not estimated here. Only the two together reach the 615 um2
hold-buffer bar and, with the new gates' area, the 16,140 um2 cell bar.

No saving is shown for these:

* A single slower cell or a kit hold buffer in place of a chain. Each chain
  is already one ``HB4xp67``.
* SRAM-input hold means. All 189 buffers of the class come to 19.3 um2 and
  0.02 mW, and a scheduled offset or a margin change can win at most that.
* Functional short-path hold by sizing or slower Vt. Only the 102 buffers
  between registers can be reached that way (10.4 um2, 0.01 mW). The other
  443 sit on paths from input ports and follow the 0 ps minimum input delay.
* Power from any hold lever. All 12,063 hold buffers draw 0.22 mW.
* ``recover_power`` and slower Vt. Cells with 100 ps of setup slack at SS
  give at most 133 um2 and 0.09 mW by downsizing to the smallest allowed
  drive, and 0.07 mW of leakage by SLVT to LVT. The standard cells' leakage
  is 0.295 mW in all.
* Repair buffers left out. They answer electrical violations, not timing, so
  this analysis cannot show any of them to be unneeded.

Of the levers, only the clock gates on flip-flop groups reach the cell power
bar (22.2 mW, 2.5 mW below 24.74 mW). They reach it even at the lower bound
(5.75 mW), if each gate's enable is high only when some bit of its register
changes. The first ten candidates give 3.8 mW at their upper bound and 0.8 mW
at the lower.

Not measured
------------

* Power rests on sign-off's one TT run of the workload with zero-delay
  activity, so glitches are left out, and the SRAM figures rest on the
  typical-only model. They are estimates.
* The enables that new flip-flop gates would take come from the RTL and were
  not simulated. The range above holds for enables that are high only when
  some bit of the register changes. The enable logic and the tree that a gate
  needs behind it are not counted, and nor are the levels of the tree above
  the leaf drivers. The groups follow register names in the netlist, so a
  packed array such as the write queue is one group where the RTL would gate
  each entry.
* The SRAM gates' saving uses an enable exactly on ``ce``. The superset
  enable of the 3.0 RTL's context banks needs a workload run of that RTL.
* Hold is analysed at FF only, in one session per mode. The margin and
  re-order estimates take today's links as samples of the re-ordered ones,
  and assume one buffer per link that falls under the margin.
* ``recover_power`` is estimated from each cell's worst setup slack at SS in
  func, with internal power and leakage scaled by area; slew, load, hold and
  shift setup were not checked. The Vt figure is leakage alone, with the
  ratio of LVT to SLVT leakage (9%) taken from the design's own cells of one
  function.
