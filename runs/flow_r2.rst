flow_r2: first placement of the full RTL
========================================

This run took the RTL as it stood an hour after flow_r1 (FIFO_DEPTH 8) through ``make place``
with the top parameter ``SCAN_CHAINS`` set to 24 on the command line, since 16 scan ports
cannot hold the flops in chains of at most 800 (runs/flow_r1.rst). Its outline came from its
own synthesis at 54% (194.02 x 291.06 um), because the outline of flow_r1 was fixed in the
configuration only after this run had passed the floorplan.

Synthesis gave 106,085 cells with 15,579 flip-flops and 30,162 um2 with the SRAMs. Global
placement reached an overflow of 0.0999 in 969 iterations (22.7 minutes on 8 threads). Repair
after placement left no setup violation.

Placed results, ideal clocks, placement parasitics, 5% OCV, 10% on the SRAMs and the
specification's uncertainties:

=============  ==========  ==========  ====================
clock          WNS (SS)    TNS (SS)    target
=============  ==========  ==========  ====================
core_clk       +17 ps      0           no worse than -62 ps
mac_clk        +519 ps     0           met
ring_clk       +754 ps     0           met
hold, SS       +19 ps
hold, FF       +3 ps
=============  ==========  ==========  ====================

There are 103,376 placed cells (taps and end caps left out) with 14,728 um2 of cell area.
The Vt mix is LVT 22.5%, RVT 67.4% and SLVT 10.2%, within the 35% SLVT limit.

The worst core_clk path starts at the ``cpl_ready`` input (500 ps budget) and ends on a
completion queue entry (``u_cpl_queue.entry_data[*]``) after 12 cells, two of them placement
buffers on fanouts of 41 and 31. The same port also feeds the ripple increments of
``u_registers.errors[*]`` and ``u_registers.completions[*]``, which were worst before
placement.

The scan stitch made 21 core_clk chains of 698 or 699 flops, 2 mac_clk chains of 402 and one
ring_clk chain of 106, none ending on a synchronizer first stage. ``make flow-check`` passed
on this database: the floorplan and scan targets, check_setup with each of ``tss.sdc``,
``tss_func.sdc`` and ``tss_shift.sdc`` (no warning while reading), check_placement and
check_power_grid on VDD and VSS. An early sign-off run with a scratch configuration naming
the two mode files gave PARTIAL, with lock, placement (taps), exceptions, constrained and sdc
passed.

What was not checked: routing, clock tree and hold after it, SRAM timing beyond the typical
view with its 10% derate (an estimate), and IR drop. In shift, OpenSTA passes no clock
through a clock gate whose SE is held at 1, so the flow's own check leaves 32,637 endpoints
behind gates to the sign-off tool.
