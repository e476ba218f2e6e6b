release21_identity: the base identity check on release 2.0's layout
====================================================================

Release 2.1 is a metal-only ECO on release 2.0's layout, which ``make
signoff`` rebuilds from release 2.0's sources with release 2.0's commands.
Before the ECO, ``make base-identity`` holds the rebuilt ``release_eco2``
database to a digest of the layout that release 2.0 signed off, since the
sign-off's figures alone would pass a layout with one cell moved by one site.

The digest
----------

``scripts/own/layout_digest.py`` (in ``openroad -python``) reads a database
and writes five listings, each sorted by name, with the sha256 of each.

===============  ==============================================================
part             one line for each
===============  ==============================================================
instances        instance, with master, location, orientation and placement
                 status (fill, taps and spares included)
connections      instance pin and its net
pins             block pin, with net, direction, status and shapes
signal_wires     entry of a net's routed wire (paths, points, vias, patches),
                 in the wire's own order
special_wires    shape or via of a supply net's special wires
===============  ==============================================================

The digest file holds each part's line count and sha256, the sha256 over the
five, and a short hash of each run of lines (4,096 instances, for example), so
that a failing check names the part and the range of names where the layout
first differs. The listings themselves stay in the build folder
(``build/identity/VARIANT/*.txt.gz``, about 37 MB for this block). When the
listings of the recorded database are at hand, ``IDENTITY_REFERENCE`` names
their folder and the check also prints the first differing lines.

Release 2.0's digest
--------------------

runs/release20/layout_digest.txt was written from
``build/flow/results/asap7/tss/release_eco2/6_final.odb`` in the build folder
of release20 run 2 (commit 87c8042), the database on which ``signoff run
--release`` passed (runs/release20.rst). The file itself is 233,606,875 bytes
with sha256 a71fd8be...7021.

===============  ==========  ================
part             lines       sha256 (start)
===============  ==========  ================
instances        287,871     4bdcff43d79b51ce
connections      1,009,341   c9ffda6cfb50f73b
pins             1,019       3ffc1297f79b09b6
signal_wires     8,046,084   2de939543463ded2
special_wires    133,911     a2bb67ffc685bc36
layout                       726f01c8d85a36a5
===============  ==========  ================

Reading the database and writing the listings takes about 50 s and 550 MB in
one thread. Two runs on the same database gave the same digest file.

Check runs
----------

On a copy of that database at the path that ``make signoff`` builds
(``build/flow/results/asap7/tss/release_eco2/6_final.odb``), the check
passes::

    $ make base-identity
    layout_digest: same layout as runs/release20/layout_digest.txt (726f01c8d85a36a5)

On a copy with one cell, ``_103217_`` (``INVx1_ASAP7_75t_R``), moved by one
site (54 database units) to the east, written by odb from the copy above, it
fails and names the instances alone::

    $ make base-identity IDENTITY_DB=build/identity_test/release_eco2_moved/6_final.odb
    layout_digest: instances DIFFERS: 287871 lines against 287871 recorded; first differing chunk 41 (lines 163841 to 167936)
      no listing of the recorded side is at hand; this database's chunk runs from
      TAP_TAPCELL_ROW_388_5138 TAPCELL_ASAP7_75t_L 125820 105840 R0 PLACED
      to
      _106187_ MAJx2_ASAP7_75t_R 78840 89100 R0 PLACED
    layout_digest: connections same (1009341 lines)
    layout_digest: pins same (1019 lines)
    layout_digest: signal_wires same (8046084 lines)
    layout_digest: special_wires same (133911 lines)
    layout_digest: layout 97766c9a93e32eef differs from 726f01c8d85a36a5 in runs/release20/layout_digest.txt
    make: *** [mk/release.mk:85: base-identity] Error 1

With the listings of release 2.0's database named as the reference
(``IDENTITY_REFERENCE=build/identity/release20``), the same run also prints
the line::

    layout_digest: instances DIFFERS: 287871 lines against 287871 recorded; first differing chunk 41 (lines 163841 to 167936)
      first difference at line 165655 (- recorded side, + this database):
      -_103217_ INVx1_ASAP7_75t_R 16686 134460 R0 PLACED
      +_103217_ INVx1_ASAP7_75t_R 16740 134460 R0 PLACED
       _103219_ INVx1_ASAP7_75t_R 120204 147960 R0 PLACED
       _103221_ INVx1_ASAP7_75t_R 40068 118530 MX PLACED

Rebuild up to the tree
----------------------

The staged ``make signoff`` was tried in this build folder on its first
stages, with ``make release20-layout THREADS=4 BACKEND_THREADS=4`` at this
commit, whose layout sources and scripts are those of 87c8042. Its process
group was killed on purpose twice during synthesis, once during global
placement and twice at the start of routing. Each stopped stage was started
again from none of its own results, and the stages before it were skipped
(``build/stages.log``)::

    synth            stopped  2026-12-27T09:13:40Z  -       - s  found at the next start
    synth            stopped  2026-12-27T09:14:29Z  -       - s  found at the next start
    synth            ran      2026-12-27T09:15:02Z  2026-12-27T09:21:31Z     389 s  key 822e0073af15
    floorplan        ran      2026-12-27T09:21:31Z  2026-12-27T09:25:46Z     255 s  key ca436e0622db
    synth            skipped  2026-12-27T09:26:54Z  2026-12-27T09:26:54Z       0 s  key 822e0073af15 as in build/stamps/synth.sha256
    floorplan        skipped  2026-12-27T09:26:54Z  2026-12-27T09:26:54Z       0 s  key ca436e0622db as in build/stamps/floorplan.sha256
    place            stopped  2026-12-27T09:25:46Z  -       - s  found at the next start
    place            ran      2026-12-27T09:26:55Z  2026-12-27T10:10:45Z    2630 s  key 1ba395882550
    cts              ran      2026-12-27T10:10:45Z  2026-12-27T10:32:05Z    1280 s  key d5970fd4778b
    synth            skipped  2026-12-27T10:32:18Z  2026-12-27T10:32:19Z       0 s  key 822e0073af15 as in build/stamps/synth.sha256
    floorplan        skipped  2026-12-27T10:32:19Z  2026-12-27T10:32:19Z       0 s  key ca436e0622db as in build/stamps/floorplan.sha256
    place            skipped  2026-12-27T10:32:19Z  2026-12-27T10:32:20Z       0 s  key 1ba395882550 as in build/stamps/place.sha256
    cts              skipped  2026-12-27T10:32:20Z  2026-12-27T10:32:20Z       0 s  key d5970fd4778b as in build/stamps/cts.sha256
    route            stopped  2026-12-27T10:32:05Z  -       - s  found at the next start

Every database that these stages wrote has the same bytes as the one in
release20 run 2's build folder, although run 2 ran with 12 threads and these
with 4.

====================================  ================  =========================
file                                  sha256 (start)    stage
====================================  ================  =========================
``base/1_2_yosys.v``                  9ac273deab40c852  synthesis
``base/2_floorplan.odb``              42094ec6b0bb12ba  floorplan, macros, grid
``base/3_3_place_gp.odb``             803ecc306259cad8  global placement, scan
                                                        stitch, spares
``base/3_place.odb``                  367eefc5999d4a49  resize, detailed placement
``release/4_1_cts.odb``               9ff0f8c038b665a2  clock tree
``release/4_cts.odb``                 069c51970b547176  tree repair
====================================  ================  =========================

The scan chain report of the placement is the same file too. So release 2.0's
layout is rebuilt exactly up to the repaired tree.

Not run
-------

The check has not yet met a rebuilt final database: release 2.1's release run
is the first ``make signoff`` that rebuilds release 2.0's whole layout and
runs it. Whether routing and the ECO rounds also give the same layout rests on
each of their steps giving the same result from the same inputs and thread
counts, which no run has shown for them so far. Release20 run 2 ran its ECO
rounds with the scripts of 87c8042, and its placement, tree and routing at
34f7857, whose layout scripts differ from 87c8042's only where a clock net that
was split once is split again (a numbered name for the second copy, and no
split in a second round), which the tree stage does not reach.
