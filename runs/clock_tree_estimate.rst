Clock tree check on release 3.0's trees: the estimate's clock wires
===================================================================

The own clock tree check had failed on the trial tree databases of release 3.0 (trials r3
and r2c, runs/repair_recovery.rst) with ``core_clk`` insertion 406 ps against 350 ps and
skew 86 ps against 80 ps at SS, on placement parasitics. The flow's own report of the same
trees put the register mean near 300 ps, so we compared the two readings on a new tree.

Run ``clock``: ``make release-layout THREADS=8 BACKEND_THREADS=8`` of commit 48b27af (the
release 3.0 RTL before the five port-fault mends), stopped after the ``final`` stage. Its
tree stage took 23 builder delay buffers out and added 300 skew-trim buffers, and the tree
repair left 790 hold buffers (80.6 um2)::

    [INFO FLW-0960] core_clk round 3: 1565 leaf groups, means 274.2 to 317.0 ps, reference 310.8 ps, 5 early
    [INFO FLW-0955] round 4: register mean 298.0 ps, worst SRAM clock error 13.6 ps
    [INFO FLW-1012] hold buffers in all: 790, 80.6 um2

Cause
-----

For a database that is not routed, the check estimated parasitics after the platform's
``setRC.tcl``, whose clock-wire resistance is 51 ohm/um. The tree is built and repaired
with M5 clock wires (19 ohm/um, ``set_wire_rc -clock`` in ``cts_prepare.tcl`` and
``cts_repair.tcl``), and the router keeps clock nets on M5 and above. Arrivals at every
``core_clk`` sink of the tree database (``4_cts.odb``) at SS, read in one session each way:

===============================  ===========  ==========  ==========  ==========
clock-wire RC of the estimate    earliest     median      latest      spread
===============================  ===========  ==========  ==========  ==========
platform (51 ohm/um)             308.4 ps     329.3 ps    375.8 ps    67.4 ps
M5 (19 ohm/um)                   279.4 ps     294.4 ps    322.6 ps    43.2 ps
===============================  ===========  ==========  ==========  ==========

Fix
---

``own_parasitics`` (``scripts/own/own.tcl``) now sets the M5 clock-wire RC before it
estimates, as the tree stage does. A routed database is still judged on extracted
parasitics only, and the check still fails any database that is not routed.

The check on the tree database with the fix, and on the run's routed and finished
database with our own extraction (no sign-off run was made on it)::

    4_cts.odb:   OWN clock_tree: FAIL slow FAIL parasitics estimated, the database is not routed;
                 core_clk 14791 sinks (12 SRAM, 0 scheduled) insertion 323 ps skew 43 ps ...
                 12 SRAM clock gates, insertion at their SRAMs 289 to 312 ps
    6_final.odb: OWN clock_tree: PASS slow PASS core_clk 14791 sinks (12 SRAM, 0 scheduled)
                 insertion 336 ps skew 60 ps ...; 12 SRAM clock gates, insertion at their SRAMs
                 278 to 311 ps (extracted ...) | fast PASS core_clk ... insertion 232 ps skew 60 ps

Not run
-------

The trial trees r3 and r2c were built on the earlier machine and are gone, so the check
was not repeated on them. The run ``clock`` went through no ECO round, so its routed
figures are not release figures. Release 3.0's own figures come from its release run.
