=============
Skew schedule
=============

The block's clock trees carry no scheduled offset in this pass, so
``flow/skew_schedule.tsv`` holds only its header. Every sink of ``core_clk``
and ``mac_clk``, the twelve SRAM clock pins included, is held to the 80 ps
skew limit and the 350 ps insertion cap of Symi-TSS requirements, Targets.

Why no offset
=============

The plan (Symi-TSS specification, Clock tree and skew schedule) gives the
eight context SRAM clock pins an early offset if the read-and-decide path
needs it. An early SRAM clock lends time to the path from the SRAM's read
data through the bank mux and the deficit compare, and takes the same time
from the address and write-data paths into the SRAM. The placed database of
run backend_r3 (ideal clocks, placement parasitics, SS with 5% OCV and 10% on
the SRAM) shows no need for it:

.. list-table::
   :header-rows: 1

   * - Path (``core_clk``, SS)
     - Placed slack
     - Slack after the tree
   * - context read and decide (``u_ctx_store.bank[*]`` read data to ``u_ctx_store.entry_data``)
     - +224.5 ps
     - +104.5 ps
   * - credit loop (into ``u_picker.port[*].picker.credit``)
     - not separately reported
     - +222.2 ps
   * - into the SRAMs, setup (``addr_in``)
     - +66.7 ps
     - +45.6 ps
   * - into the SRAMs, hold (``wd_in``)
     - +55.6 ps
     - -7.4 ps at SS, -72.9 ps at FF

The worst ``core_clk`` path of the placed database (+17 ps) runs from the
``cpl_ready`` input into the completion queue and touches neither loop. An
early offset would therefore buy nothing and would spend the 45.6 ps that the
SRAM address paths keep after the tree.

SRAM clock pins and hold
========================

The tree builder puts macro sinks on a tree of their own, which clocks them
well ahead of the registers, so ``cts_prepare.tcl`` takes the SRAM clock pins
off ``core_clk`` before the tree is built and ``cts_finish.tcl`` hangs each
on the nearest leaf net of the register tree. The SRAM's clock pin lies up to
100 um from the band where the leaf buffers stand, so it became the latest
sink instead: 413 to 442 ps at SS against a register mean of 328 ps (figures
on placement parasitics with M5 clock wires). The fakeram needs 50 ps of hold
at every pin, so its write data from the registers of ``u_payload`` misses
hold at FF by up to 72.9 ps, and hold repair inserted 15,317 buffers (3.5%
of the cell area) before it gave up on those pins. Hanging the pins one
level higher made the wire longer, with a 400 ps slew, and the same pins
missed by 113.6 ps.

The fix is a branch of its own for each SRAM row, built so that the pins
arrive with the registers, which stays open for the next pass. Until then
the SRAM clock pins remain unscheduled sinks and count against the skew
limit. Measured latencies of every sink are written by ``make own-clock-tree``
to ``build/own/clock_tree_slow.tsv`` and ``clock_tree_fast.tsv``, and
``runs/backend_r3.rst`` keeps the figures of this pass.
