flow_r1: first synthesis of the full RTL
=========================================

The first run of the real RTL through ``make place`` (FIFO_DEPTH 8, SCAN_CHAINS 16) fixed
the outline and showed that the scan ports are too few.

Synthesis gave 109,157 cells with 16,343 flip-flops, 13,707 um2 of standard cells and
30,561 um2 with the twelve SRAMs. At 54% the floorplan step made a core of 195.32 x
292.95 um (57,218 um2, height to width 1.5), which leaves 30.2 um for each SRAM channel.
This outline is now fixed in ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``).
The count is about twice the planned synthesis estimate of 25,000 to 30,000 cells, and
it is above the ``cells = 100000`` ceiling of the limits.

Global placement ended at an overflow of 0.19 after 17 minutes on 8 threads. The scan
stitch after it then stopped, as it should::

    [ERROR FLW-0932] the flops need 22 chains of at most 800, the block has 16

=========  ======  ==================  =====================
clock      flops   chains of <= 800    with 24 scan ports
=========  ======  ==================  =====================
core_clk   15,449  20                  21 of 736
mac_clk    800     1                   2 of 400
ring_clk   106     1                   1 of 106
=========  ======  ==================  =====================

The block needs at least 22 chains, so the scan port count K is set to 24 (flow_r2 passes
``SCAN_CHAINS 24`` to the top as a parameter until the RTL's default follows).

Timing before placement (ideal clocks, no wires, slow corner) gave core_clk +92 ps,
mac_clk +649 ps and ring_clk +779 ps. The worst core_clk path runs from the ``cpl_ready``
input (500 ps budget) through 14 levels, most of them a ripple of OR3 gates, into the
completion and error counters ``u_registers.errors[*]`` and ``u_registers.completions[*]``.
