release21_own_checks: the own checks on a layout after a metal-only ECO
=======================================================================

Release 2.1 is a metal-only ECO on release 2.0's final layout. Spares are
taken into use, and one spare ``SDFHx1`` becomes a flip-flop on a ``core_clk``
leaf net that joins a ``core_clk`` scan chain between two neighbouring links.
On release 2.0's scripts that layout fails three own checks: the spare check
flags every used spare, the scan-shift check counts a chain one flop longer
than the stitch report, and the hold-buffer check misses the repair logs of
the variant's sources. The checks were changed as follows.

* The spare check reads the ECO's used-spare list (``OWN_SPARE_USED``) and
  holds each listed spare to the listed net on every signal pin. Every other
  spare stays on its ties, so a spare in use that the list does not name
  fails. A listed flip-flop's ``CLK`` must be on an ungated leaf net. The
  distances to a spare of each type and to a leaf net are taken over the
  free spares. With no list the check is the same as before.
* The scan-shift check reads the chain table that it is given
  (``OWN_SCAN_REPORT``, the ECO's amended table for 2.1) and counts a spare
  flip-flop that it traces on a chain as a scan flip-flop.
* The hold-buffer check fails when the database holds more ``hold<N>``
  buffers than the logs report inserted, and needs the tree repair log
  (``4_2_cts_repair.log``) as well.
* The clock-tree figure counts spare sinks apart, and both clock checks take
  the sign-off's parasitics from ``OWN_SIGNOFF`` (``build/signoff/tss``
  unless set), since release 2.1 signs off under its own configuration.

No 2.1 layout existed when these runs were made, so none of them is on it.

Test database
-------------

``tests/cases/spare_use.py`` (``openroad -python``) makes a test database
from a copy of release 2.0's final database (release20 run 2, layout
release_eco2). It takes the cluster nearest ``u_registers`` and three of its
spares into use, writes the used-spare list from the connections that it
made, and writes the stitch report with the chain of the new flip-flop one
longer. The changed nets are not routed, which the shift simulation does not
need.

======================  ================================================================
spare                   connections after the edit
======================  ================================================================
``spare_2_12_sdff0``    ``SI`` on ``u_registers.completions[0][7]``'s ``QN`` net, ``QN`` to
                        ``u_registers.frames[0][5]``'s ``SI`` (chain 7, 702 to 703 flops),
                        ``CLK`` on ``clknet_leaf_104_core_clk_regs`` (ungated), ``SE`` on
                        ``net17997``, ``D`` from the AOI22
``spare_2_12_aoi0``     wired as a NAND2 (``B1`` and ``B2`` on the cluster's tielo net)
``spare_2_12_inv0``     drives the AOI22's ``A2``
======================  ================================================================

The edit clears dont_touch on the edited gates and on every dont_touch net,
and sets it again after, because OpenROAD refuses to change a pin of a
dont_touch instance or net.

Results
-------

Each check ran on release 2.0's final database (``release_eco2``, read only),
on the test database, and on bad inputs. The test database's checks also ran
through make (``make own-scan-shift own-spare own-hold-buffers
own-clock-tree`` with ``OWN_VARIANT`` set to a variant holding it, and
``OWN_SCAN_REPORT`` and ``OWN_SPARE_USED`` naming its amended table and
list).

=====================================================  ===========================================================
check and input                                        result
=====================================================  ===========================================================
spare, release 2.0, no list                            pass, report the same as before the change (23.9 um, 0 misses)
spare, test database, matching list                    pass, 3 in use, farthest cell from a free spare type 32.9 um
spare, test database, list without ``inv0``            fail, 3 misses (below)
spare, test database, ``A1`` and ``A2`` swapped        fail, 2 misses (below)
spare, flip-flop's ``CLK`` on a clock gate's output    fail, ``CLK`` on a clock net that is no ungated leaf net
spare, test database, no list                          fail, 11 misses, as before the change
spare, list missing or with an unparsed line           fail
scan shift, release 2.0, stitch report                 pass, 15,670 of 15,670 scan flops, 18 chains invert
scan shift, test database, amended table               pass, 15,671 of 15,671, 19 chains invert, 0 mismatches
scan shift, test database, stitch report               fail, chain 7 has 703 flops in the netlist and 702 in the report
scan shift, test database, chain 7's old inversion     fail, 33 mismatches
hold buffers, release 2.0                              pass, 7.24%, 12,063 buffers, 12,063 inserted in 8 repairs
hold buffers, test database, every source log          pass, the same figures
hold buffers, source logs as ``eco`` copies them       fail, 12,063 buffers, 12,039 inserted
hold buffers, the variant's own ECO log alone          fail, no ``4_1_cts.log``
hold buffers, every log but ``4_2_cts_repair.log``     fail, no ``4_2_cts_repair.log``
clock tree, release 2.0                                pass, ``core_clk`` 14,772 sinks, 319 ps and 62 ps at SS
clock tree, test database                              pass, 14,773 sinks (1 spare), 319 ps and 62 ps at SS
=====================================================  ===========================================================

The spare check on the test database with a list that leaves out the
inverter::

    MISS spare_2_12_inv0/A: on _003078_, which no tie cell of its cluster drives alone
    MISS spare_2_12_inv0/Y: output loaded (spare_2_12_flag_inverted)
    MISS spare_2_12_inv0: in use, but not in build/case/used_missing.tsv
    OWN spare_check: FAIL 97 clusters, 1358 cells; 2 in use as listed in build/case/used_missing.tsv;
    farthest standard cell from a free spare type 32.9 um (over 25 um: aoi 32.9 um); farthest cluster
    with a free flip-flop from an ungated leaf net core_clk 39.6 um, mac_clk 268.5 um, ring_clk 272.3 um;
    3 misses; build/case/good/6_final.odb

and with the AOI22's two inputs swapped in the list::

    MISS spare_2_12_aoi0/A1: on _003437_, spare_2_12_flag_inverted listed
    MISS spare_2_12_aoi0/A2: on spare_2_12_flag_inverted, _003437_ listed

The scan-shift check on the test database, with the amended table and with
the stitch report::

    OWN scan_shift: PASS 24 chains, longest 703 flops, 792 bits compared, 0 mismatches; 12 SRAMs,
    0 accesses in shift; 24 chains, 15671 of 15671 scan flops (1 spare: spare_2_12_sdff0), lengths
    106 to 703, 19 chains invert (build/case/good/6_final.odb)
    OWN scan_shift: FAIL chain 7: 703 flops in the netlist, 702 in the stitch report (build/case/good/6_final.odb)

Chain 7 inverted nothing on release 2.0 and inverts once with the spare in it,
since every flip-flop on the chains stores the inverse of ``SI`` on ``QN``.
With chain 7's inversion set back to release 2.0's in the bench's include
file, the simulation gave ``SCAN_SHIFT FAIL 33 mismatches``, every compared
bit of that chain.

Hold-buffer logs
----------------

The hold-buffer check adds up what every repair logged in the variant's log
folder (``Inserted N hold buffers``, ``No hold violations found``). On
release 2.0 the 12,063 buffers come from these logs of ``release_eco2``:

===========================================  ====================================================
log                                          hold repair
===========================================  ====================================================
``4_2_cts_repair.log``                       11,984 and 47 inserted, 0 on scan inputs
``5_1_grt.log``                              no hold violations
``6_0_release_eco_eco.log``                  6 inserted, 18 on scan inputs (first ECO round)
``6_0_eco.log``                              no hold violations, 8 on scan inputs (second round)
===========================================  ====================================================

A variant made from ``release_eco2`` therefore needs ``4_1_cts.log``,
``4_2_cts_repair.log``, ``5_1_grt.log``, ``6_0_release_eco_eco.log`` and
``6_0_release_eco_eco_access1.log`` as they are, and ``release_eco2``'s own
``6_0_eco.log`` under its source's name, ``6_0_release_eco2_eco.log``, beside
its own ECO log. The ``eco`` target's copy takes only the source's own
``6_0_eco*.log``, which would leave out the first round's 24 buffers. Before
the change the check passed on that set (``6 hold repair runs logged, 12039
buffers inserted``). It now fails::

    OWN hold_buffers: FAIL 12063 hold<N> instances in build/case/good/6_final.odb, but the logs in
    build/case/logs_recipe report only 12039 inserted

Clock tree
----------

The clock-tree check takes its sinks from ``all_registers -clock``, so a
spare whose ``CLK`` is on its tie net has no clock and is no sink, while one
on a leaf net is. On release 2.0 no spare is among the 14,772 ``core_clk``
sinks. On the test database ``spare_2_12_sdff0/CLK`` is the 14,773rd, at
281.5 ps at SS and 178.0 ps at FF, 8.1 ps and 7.0 ps before the mean, and
insertion delay and skew stay at 319 ps and 62 ps (SS) and 206 ps and 41 ps
(FF). These runs read release 2.0's SPEF, which has no wire to the new pin,
so the new sink's arrival is an estimate.

Not run
-------

The reset, Vt-mix, utilization and clock-slew checks were not run on the
test database, since the ECO changes none of their inputs except one clock
pin for the slew check. When the spare check is given a list, a distance over
25 um to a free spare of some type is reported and does not fail the check.
The test database shows the case: with the cluster's only AOI22 in use, a
cell lies 32.9 um from the nearest free one.
