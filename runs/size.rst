Block size and FIFO_DEPTH
=========================

The first synthesis of the full RTL (run flow_r1, FIFO_DEPTH 8) gave 109,157 cells, of
which 16,343 were flip-flops, and 13,707 um2 of standard cells. The plan expected 25,000
to 30,000 cells at synthesis and about 50,000 placed. Run flow_r2 (RTL of a later
commit, same depth) placed 103,376 cells.

FIFO_DEPTH sizes the two descriptor FIFOs (64 bits an entry) and the two payload FIFOs
(129 bits an entry) in flip-flops, so each step of two entries moves about 770
flip-flops and, with their write-enable and read-mux logic, some 2,500 to 3,000 cells.
Even at 6 the block stays near twice the planned size, so 6, the smallest accepted
depth, comes nearest to 50,000 placed cells and is the setting in rtl/tss.sv.

Both bench figures were measured at 6, 8 and 10 on the same RTL (workload run, seed 1)
and did not move: 0.999 decisions per core cycle and 16.000 payload bytes per mac_clk
cycle at each depth, before the picker fix that brought the first figure to 1.000.

The size is driven by flip-flop storage spread over the units (chunk table and walkers,
the frame-issue staging and FIFOs, the picker's context registers and the context
store's write queue), not by the FIFO depth. The sign-off size check
allows 1.5 times the limits' 100,000 cells, buffers and ties aside; it had not been run
on this netlist when this record was written. The count is recorded here as a miss
against the plan's estimate.
