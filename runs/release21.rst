release21: the metal-only ECO of release 2.1
============================================

Release 2.1 adds ``status`` bit 3 ``host_error`` as a metal-only ECO on
release 2.0's layout (Symi-TSS specification, Release 2.1 metal-only ECO).
Fifteen spare cells of release 2.0 take the flag's logic, and only wires and
vias change. Its release run is one ``make signoff THREADS=12
BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` from a fresh clone with an empty
build folder. It rebuilds release 2.0's layout with release 2.0's commands,
checks it against release 2.0's digest, makes the ECO in variant
``release21`` and signs it off with ``signoff/tss21.toml``, the own checks
and ``make handoff``. On this machine that takes longer than a session may
run before it lands, so the run goes on in the next session in the same
clone and build folder, and the stages that ended are skipped there
(``scripts/stage.sh``).

Result: the release run ran as runs 1 and 2 below and ended with exit 0.
Its rebuilt release 2.0 layout is byte-identical to release20 run 2's, the
ECO's layout is byte-identical to development run dev21's, and
``signoff run signoff/tss21.toml`` gave SIGNOFF PASS with ``--record`` (29
passed) and with ``--release`` (30 passed). Every own check and ``make
handoff`` passed.

Development run dev21
---------------------

Before the release run, the ECO was made and signed off once in the
development build folder, on a copy of release20 run 2's own
``release_eco2`` database. ``make base-identity`` on that copy reads the
recorded digest (``layout 726f01c8d85a36a5``), so the base is the layout
that release 2.0 handed off. The ECO ran as ``make metal-eco
BACKEND_THREADS=8`` with the scripts of 0ededad, which wrote the patch cell's
name in the used-spare list's ``function`` column. That column was rewritten
by hand to the spare's function, as the script writes it from 4973413, and
nothing else differs from the scripts of the release run's commit 1e78764.

The ECO mapped the patch's 15 cells onto the nearest free spares, in five
clusters around ``u_registers`` and the completion status flip-flops at the
west edge (``runs/release21/used_spares_dev21.tsv``)::

    [INFO FLW-0980] patch: 15 cells, 20 ports
    [INFO FLW-0981] decode_56: spare_2_11_nand1 (28.1 um from its wanted place)
    [INFO FLW-0981] flag: spare_1_10_sdff0 (6.2 um from its wanted place)
    [INFO FLW-0982] core_reset: net17752, a load 28.5 um from flag_hold
    [INFO FLW-0983] clock: clknet_leaf_48_core_clk_regs, a sink 0.6 um from the flip-flop
    [INFO FLW-0984] scan: u_picker.port\[0\].picker.flag_bad\[7\]$_DFF_P_ (0.6 um, chain to scan_out[4]) takes the flag's QN on SI; the flag's SI takes net27298; SE on net17792
    [INFO FLW-0985] u_registers.reg_rsp_data\[3\]$_DFF_P_/D moved to host_error_read_data_next
    [INFO FLW-0985] u_picker.port\[0\].picker.flag_bad\[7\]$_DFF_P_/SI moved to host_error_flag_n
    [INFO FLW-0986] chain 4 gains spare_1_10_sdff0
    [INFO FLW-0987] 41 nets changed, 26 wires removed
    [INFO GRT-0009] rerouting 41 nets.

The 14 gates are ``dont_touch`` spares, and each was released for its edit
and protected again (design review C3). The spare check on the final
database finds every spare gate ``dont_touch``, the used ones included.
Detailed routing over the kept wires took 28 min 46 s at 8 threads and ended
with 0 violations, and ``check_antennas`` found 0 net and 0 pin violations,
so no diode was needed. The flow's timing on the final parasitics
(``metal_report.tcl``)::

    [INFO FLW-0991] slow corner, setup: worst through the spares 64.8 ps, design 16.4 ps
    [INFO FLW-0991] fast corner, hold: worst through the spares 33.3 ps, design 8.1 ps
    [INFO FLW-0992] fast corner, hold of the scan links: into spare_1_10_sdff0/SI 57.2 ps, spare_1_10_sdff0/QN into u_picker.port[0].picker.flag_bad[7]$_DFF_P_/SI 33.3 ps

Both new scan links hold at FF without a spare delay (design review C1). The
worst path through the spares is the ring read path from ``reg_req_addr[5]``
through the address decode into ``reg_rsp_data[3]``, whose shift slack at SS
fell from +171.4 ps to +64.8 ps. The plan allowed 70 to 100 ps for two more
stages and the detour, and the decode took 107 ps, because its four gates sit
in two clusters 28 um apart.

The digest of the ECO's final database against release 2.0's shows what
changed (``make base-identity IDENTITY_DB=.../release21/6_final.odb``)::

    layout_digest: instances same (287871 lines)
    layout_digest: connections DIFFERS: 1009356 lines against 1009341 recorded; first differing chunk 57 (lines 917505 to 933888)
    layout_digest: pins same (1019 lines)
    layout_digest: signal_wires DIFFERS: 8048202 lines against 8046084 recorded; first differing chunk 1 (lines 1 to 131072)
    layout_digest: special_wires same (133911 lines)

Every instance keeps its master, place, orientation and status, fill
included, and the pins and supply wires are unchanged. The 15 more
connections are the spares' outputs. The router also moved wires of nets
near the new ones, which the sign-off counts below.

``signoff run signoff/tss21.toml --out build/signoff/dev21 -j 8`` on this
layout passed 29 checks, and failed only ``record``, because
``runs/signoff.csv`` has no ``tss21`` row until a run with ``--record``
writes one (``runs/release21/signoff_dev21.txt``). ``frozen`` found 0 changes
in ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
(the flag's flip-flop excepted), and the goals read 0 cells added, removed,
resized or moved, with 42 nets rerouted. ``equiv`` proved the ECO's netlist
against the synthesis of the patched RTL (535 of 535 outputs and 15,671 of
15,671 registers' next states, the spare flip-flop among them, in ``func``),
and ``gatesim`` ran the twelve runs on the final
netlist, the ``host_error`` step at the end of ``reset_each`` among them. All
eight own checks passed (``runs/release21/own_checks_dev21.txt``). ``make
handoff HANDOFF_VARIANT=release21`` passed: the stand-alone SDCs within
0.03 ps of the sign-off's slacks, and no functional port of the early and late
models more than 2 ps optimistic over 1 to 20 fF and ``BUFx2`` to ``BUFx8``
drivers (``runs/release21/handoff_dev21.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release_eco2 (release 2.0)
     - release21, release run 2 (the same in run dev21)
   * - setup at SS, func and shift
     - +16.6 ps, +171.4 ps
     - +16.4 ps, +64.8 ps
   * - hold at SS, TT and FF
     - +36.5, +21.8, +8.07 ps
     - +36.5, +21.8, +8.07 ps
   * - ``core_clk`` insertion and skew at SS (own check)
     - 319 ps, 62 ps (14,772 sinks)
     - 319 ps, 62 ps (14,773 sinks, the flag's flip-flop among them)
   * - ``core_clk`` insertion and skew at FF (own check)
     - 206 ps, 41 ps
     - 206 ps, 40 ps
   * - clock transition, worst tree pin at SS (own check)
     - 104.9 ps
     - 104.9 ps
   * - slew at SS (sign-off)
     - 0.3007 ns
     - 0.3007 ns
   * - hold buffers, SLVT share, utilization (own checks)
     - 7.24%, 9.4%, 54.13%
     - 7.24%, 9.4%, 54.13%
   * - IR drop, power
     - 1.66%, 113.2 mW
     - 1.66%, 113.2 mW
   * - DRC markers in the judged rules, in the stock rules
     - 0, 52,592
     - 0, 52,440
   * - coverage, lines and branches
     - 99.26%, 98.81%
     - 99.26%, 98.82%
   * - mutants, control mutants
     - 90%, 95%
     - 90%, 95% (the same survivors)
   * - spares, farthest cell from a free spare of each type
     - 23.9 um
     - 33.4 um (NAND2), 32.7 um (NOR2), 33.3 um (AOI22)
   * - scan chains (own scan shift check)
     - 24 chains, 15,670 flip-flops, 18 invert
     - 24 chains, 15,671 flip-flops, 17 invert (chain 4 has 704)

The free spares' reach grows past the 25 um of the grid as placed, because
the ECO took the only ``AOI22`` of two clusters and the ``NAND2`` and
``NOR2`` of others. The spare check reports that figure over the free spares
and does not fail on it, since the limit is the base layers' and no base
layer changes in a metal-only ECO.

The ECO script stops before it edits anything when its inputs do not fit
the database. Run on the same start with a bad input each (a scratch variant,
since removed)::

    patch cell of a type that no cluster holds (OAI21):  [ERROR FLW-0990] no free spare OAI21xp5_ASAP7_75t_L for set_taken
    binding to a pin that does not exist:                [ERROR FLW-0990] no instance u_ring.reg_req_address\[7\]$_DFFE_PP_
    patch port without a binding:                        [ERROR FLW-0990] patch port status_n2 has no binding

Its last guard, which fails when a cell was added, removed, resized or moved
in the session, cannot be reached from its inputs and was not seen to fail.
The sign-off's ``frozen`` check and its goals judge the same from the
database.

The picture ``runs/tss_metal_release21.png`` shows the used spares (red) and
their routed wires (by layer) over the cells around them, from this run's
final database (``make metal-picture``).

Release run 1
-------------

Started at 11:04:38 UTC on 27 December from a fresh clone of commit 1e78764
in /var/cache/tss-r21 (``git clone``, the limits folder copied beside it,
``build/`` absent), as ``make signoff THREADS=12 BACKEND_THREADS=12
SIGNOFF_ARGS=--record``. Its stage log (``build/stages.log``) at this
session's end::

    make             started  2026-12-27T11:04:38Z  commit 1e78764, THREADS=12 BACKEND_THREADS=12
    synth            ran      2026-12-27T11:04:39Z  2026-12-27T11:11:24Z     405 s  key 434562f27171
    floorplan        ran      2026-12-27T11:11:24Z  2026-12-27T11:15:33Z     249 s  key 3fa82d648cde
    place            ran      2026-12-27T11:15:33Z  2026-12-27T11:56:31Z    2458 s  key 79feb1f878da
    cts              ran      2026-12-27T11:56:32Z  2026-12-27T12:14:37Z    1085 s  key b31adec98b03
    route            ran      2026-12-27T12:14:37Z  2026-12-27T13:18:30Z    3833 s  key a1e09b2db882
    final            ran      2026-12-27T13:18:30Z  2026-12-27T13:22:51Z     261 s  key c63d51d8229c
    eco1             ran      2026-12-27T13:22:51Z  2026-12-27T14:11:46Z    2935 s  key 9da97469ea5d

Each database that the run had finished was compared by sha256 with the same
file of release20 run 2's build folder: ``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` of
``release`` and ``6_final.odb`` of ``release_eco`` are byte-identical to run
2's. ECO round 1 met the same DRT-1231 stop as run 2 and routed again once.
ECO round 2 (``eco2``) had started at 14:11:46 and was stopped with the
session, before its end. The run goes on in the next session in the same
clone and build folder, where the stages above are skipped and ``eco2`` runs
again from its start.

Release run 2
-------------

The same command ran again at 14:30:49 UTC in the same clone and build
folder. The stage log (``runs/release21/stages.txt``, the whole
``build/stages.log`` that ``scripts/stage.sh`` wrote, at the run's end) marks the stage that the session's end
had stopped, skips the seven stages whose inputs' content was unchanged, and
runs the rest::

    make             started  2026-12-27T14:30:49Z  commit 1e78764, THREADS=12 BACKEND_THREADS=12
    synth            skipped  2026-12-27T14:30:50Z  2026-12-27T14:30:50Z       0 s  key 434562f27171 as in build/stamps/synth.sha256
    ...                         (floorplan, place, cts, route, final and eco1 skipped alike)
    eco2             stopped  2026-12-27T14:11:46Z  -       - s  found at the next start
    eco2             ran      2026-12-27T14:30:54Z  2026-12-27T14:58:41Z    1667 s  key 04c9ec165a4b
    base-identity    ran      2026-12-27T14:58:41Z  2026-12-27T14:59:17Z      36 s  key 92855b884316
    patched          ran      2026-12-27T14:59:17Z  2026-12-27T15:03:41Z     264 s  key 29e84e37605e
    metal-eco        ran      2026-12-27T15:03:41Z  2026-12-27T15:24:17Z    1236 s  key 19dad34bf991
    views21          ran      2026-12-27T15:24:17Z  2026-12-27T15:29:08Z     291 s  key 2175164b3fac
    signoff21        ran      2026-12-27T15:29:08Z  2026-12-27T16:00:05Z    1857 s  key 3fcefc62c527
    own-checks21     ran      2026-12-27T16:00:05Z  2026-12-27T16:08:35Z     510 s  key 779661e725ea
    handoff21        ran      2026-12-27T16:08:35Z  2026-12-27T16:17:04Z     509 s  key 5fbd45e52634

``make signoff`` ended at 16:17:04 with exit 0. The stages that ran took
3 h 7 min in run 1 and 1 h 46 min in run 2, 4 h 53 min together, besides
the part of ``eco2`` that run 1 lost at its stop (from 14:11:46 to the
session's end).

Base identity
~~~~~~~~~~~~~

``6_final.odb`` of ``release_eco2`` after ECO round 2 is byte-identical to
release20 run 2's (sha256 ``a71fd8bef251b52c...``), and ``make
base-identity`` read it as the recorded layout::

    layout_digest: same layout as runs/release20/layout_digest.txt (726f01c8d85a36a5)

Its GDS has the same length as release20 run 2's and the same records but 246
``BGNLIB`` and ``BGNSTR`` records, which carry the time of writing. So every
database of release 2.0 through ``release_eco2``, rebuilt by ``make signoff``
at 1e78764 from a fresh clone, is the layout that release 2.0 handed off.

Metal-only ECO
~~~~~~~~~~~~~~

``make metal-eco BACKEND_THREADS=12`` (stage ``metal-eco``) took the same
15 spares as run dev21 (``runs/release21/used_spares.tsv``, written by
``flow/scripts/metal_eco.tcl``, equals ``used_spares_dev21.tsv``), with the same lines from
``logs/asap7/tss/release21/6_0_metal.log``::

    [INFO FLW-0980] patch: 15 cells, 20 ports
    [INFO FLW-0981] flag: spare_1_10_sdff0 (6.2 um from its wanted place)
    [INFO FLW-0983] clock: clknet_leaf_48_core_clk_regs, a sink 0.6 um from the flip-flop
    [INFO FLW-0986] chain 4 gains spare_1_10_sdff0
    [INFO FLW-0987] 41 nets changed, 26 wires removed

Detailed routing took 14 min 14 s at 12 threads, went from 208 violations
in its first pass to 0 in its fourth, and ``check_antennas`` found 0 net and
0 pin violations. ``6_0_metal_report.log``::

    [INFO FLW-0991] slow corner, setup: worst through the spares 64.8 ps, design 16.4 ps
    [INFO FLW-0991] slow corner, hold: worst through the spares 77.6 ps, design 36.5 ps
    [INFO FLW-0991] fast corner, setup: worst through the spares 639.5 ps, design 320.2 ps
    [INFO FLW-0991] fast corner, hold: worst through the spares 33.3 ps, design 8.1 ps
    [INFO FLW-0992] fast corner, hold of the scan links: into spare_1_10_sdff0/SI 57.2 ps, spare_1_10_sdff0/QN into u_picker.port[0].picker.flag_bad[7]$_DFF_P_/SI 33.3 ps

The final database is byte-identical to run dev21's (sha256
``e282ad96dc5123de...``), although dev21 routed at 8 threads and this run at
12; its digest (``runs/release21/layout_digest.txt``, written by
``scripts/own/layout_digest.py``) is ``layout 19ef567aa0016d99``, the same as
dev21's. Its GDS differs from dev21's only in the same time records. ``make
metal-picture`` on it wrote a picture byte-identical to
``runs/tss_metal_release21.png``.

Sign-off, own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tss21.toml -D layout=release21 -j 12 --out
build/signoff/tss21 --record`` (stage ``signoff21``) ended in SIGNOFF PASS
(``runs/release21/signoff_record.txt``) and wrote the 16 ``tss21`` rows of
``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 395 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 855 s
    PASS  gatesim      24 of 24 items passed, 1406 s
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tss21: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` read 0 changes in ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` (the flag's flip-flop excepted), and the goals
0 cells added, removed, resized and moved, with 42 nets rerouted. Every line
but ``record`` and the paths of the mutant notes is as in run dev21
(``signoff_dev21.txt``). The eight own checks passed with the same lines
as on dev21 (``runs/release21/own_checks.txt``), and ``make handoff`` passed
with the stand-alone SDCs within 0.03 ps of the sign-off's slacks and no
model port more than 2 ps optimistic (``runs/release21/handoff.txt``).

Release sign-off
~~~~~~~~~~~~~~~~

``signoff run signoff/tss21.toml -D layout=release21 --release --out
build/signoff/release -j 12`` ran in the same clone at 1e78764, with the 16
``tss21`` rows that ``--record`` had written into its ``runs/signoff.csv``
(the rows committed to main after it), from 16:17 to 16:46 UTC, and ended in
SIGNOFF PASS (``runs/release21/signoff_release.txt``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 333 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tss21: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` was empty. Release 2.1 is commit 1e78764 on layout
release21. Later commits change the README, the run records and the release
notes.
