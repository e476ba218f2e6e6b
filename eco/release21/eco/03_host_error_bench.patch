Release 2.1, testbench step host_error at the end of the run reset_each. It sets the flag with
an AXI error response, shows that completions with status 1, 2 and 4 and a status 3 completion
held by cpl_ready leave it clear, and that it survives later completions and a mac, ring or AXI
reset alone in mid-traffic, and that the core reset clears it. Each reset is followed by a status
read in the first ring cycle after it ends. An AXI reset with the flag clear sets it through the
status 3 completions of the reads that it ends. Applies after 01_host_error_rtl and
02_host_error_model.

diff -ruN a/tb/tss_tb.sv b/tb/tss_tb.sv
--- a/tb/tss_tb.sv
+++ b/tb/tss_tb.sv
@@ -678,6 +678,7 @@
 `include "tss_tb_credit.svh"
 `include "tss_tb_turns.svh"
 `include "tss_tb_pause.svh"
+`include "tss_tb_host_error.svh"
 
   // Each test runs in its own process once power-up is done.
   event start_test;
@@ -700,7 +701,7 @@
   end
 
   initial begin @(start_test); if (test_name == "workload") begin test_workload(); finish_run(); end end
-  initial begin @(start_test); if (test_name == "reset_each") begin test_reset_each(); finish_run(); end end
+  initial begin @(start_test); if (test_name == "reset_each") begin test_reset_each(); test_host_error(); finish_run(); end end
   initial begin @(start_test); if (test_name == "reset_min") begin test_reset_min(); test_scan_hold(); finish_run(); end end
   initial begin @(start_test); if (test_name == "reset_sweep") begin test_reset_sweep(); finish_run(); end end
   initial begin @(start_test); if (test_name == "cut_frames") begin test_cut_frames(); test_flush_stall(); finish_run(); end end
diff -ruN a/tb/tss_tb_host_error.svh b/tb/tss_tb_host_error.svh
--- a/tb/tss_tb_host_error.svh
+++ b/tb/tss_tb_host_error.svh
@@ -0,0 +1,206 @@
+// Host read error flag in status, included in tss_tb
+
+  // completions taken at the port, by status
+  longint taken_by_status[8] = '{default: 0};
+  realtime read_error_taken_time = 0;
+
+  always @(posedge core_clk)
+    if (cpl_valid && cpl_ready && !scan_window) begin
+      taken_by_status[cpl_data[19:17]]++;
+      if (int'(cpl_data[19:17]) == STATUS_READ_ERROR)
+        read_error_taken_time = $realtime;
+    end
+
+  task automatic expect_host_error(logic [15:0] data, logic [1:0] status, bit expected, string what);
+    if (status != RING_OK || data[3] !== expected)
+      bench_error($sformatf("status read %s: ring status %0d, value 0x%04h, host_error %0d expected", what, status,
+                            data, expected));
+  endtask
+
+  task automatic read_host_error(bit expected, string what);
+    logic [15:0] data;
+    logic [1:0] status;
+    reg_access(0, REG_STATUS, 0, data, status);
+    expect_host_error(data, status, expected, what);
+  endtask
+
+  // One reset alone, with a status read whose header reaches the node in the
+  // first ring_clk cycle after the reset's domain has left it: for a ring
+  // reset the edge that ends it, for the others the next ring edge.
+  task automatic reset_with_read(bit core, bit mac, bit ring_reset, bit axi_reset, output logic [15:0] data,
+                                 output logic [1:0] status, output realtime header_edge);
+    realtime leave;
+    if (ring_reset) begin
+      @(negedge ring_clk);
+      leave = edge_after($realtime + RESET_MIN_NS, ring_rise, ring_period, 3);
+      header_edge = leave;
+    end else if (mac) begin
+      @(negedge mac_clk);
+      leave = edge_after($realtime + RESET_MIN_NS, mac_rise, mac_period, 3);
+      header_edge = edge_after(leave, ring_rise, ring_period, 1);
+    end else begin
+      @(negedge core_clk);
+      leave = edge_after($realtime + RESET_MIN_NS, core_rise, core_period, 3);
+      header_edge = edge_after(leave, ring_rise, ring_period, 1);
+    end
+    fork
+      pulse_resets(core, mac, ring_reset, axi_reset, RESET_MIN_NS);
+      ring_read_at(header_edge, REG_STATUS, data, status);
+    join
+  endtask
+
+  task automatic wait_outstanding(int reads);
+    int cycles;
+    cycles = 0;
+    while (axi.outstanding < reads && cycles < 8000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (axi.outstanding < reads)
+      bench_error($sformatf("bench: fewer than %0d AXI reads outstanding within 8,000 cycles", reads));
+  endtask
+
+  task automatic test_host_error();
+    logic [15:0] data;
+    logic [1:0] status;
+    logic [15:0] live_oxid;
+    logic [15:0] error_oxid;
+    longint unsigned base;
+    longint taken_before[8];
+    longint taken_at_start[8];
+    realtime header_edge;
+    int cycles;
+
+    start_step("host_error");
+    taken_at_start = taken_by_status;
+    set_port(0, 1024, 512, 3, 256, 8);
+    set_port(1, 2048, 1024, 3, 256, 8);
+    reload_credit();
+    axi_knobs(80, 20, 90, 5, 1);
+    mac_knobs(0, 90, 90, 2, 4);
+    mac_knobs(1, 90, 90, 2, 4);
+
+    // core reset in mid-traffic clears whatever the run left
+    post_traffic(3, 2048, 8192);
+    wait_descriptors(0, 4, 5000.0);
+    reset_with_read(1, 0, 0, 0, data, status, header_edge);
+    expect_host_error(data, status, 0, "in the first ring cycle after a core reset");
+    wait_cmd_ready();
+    wait_idle(40000.0, "host_error: after the first core reset");
+
+    // refusals (status 1 and 2) and link resets (status 4) leave it clear
+    taken_before = taken_by_status;
+    live_oxid = free_oxid();
+    void'(post(live_oxid, 0, 1, 32768));
+    wait_core(40);
+    void'(post(live_oxid, 0, 1, 4096));
+    fep.post(make_command(free_oxid(), 1, 0, allocate(4096, 0), 4096));
+    hold_rrdy(1);
+    post_traffic(3, 16384, 24576);
+    wait_credit_exhausted(20000.0);
+    random_delay(3.0);
+    reset_with_read(0, 1, 0, 0, data, status, header_edge);
+    expect_host_error(data, status, 0, "in the first ring cycle after a mac reset, flag clear");
+    hold_rrdy(0);
+    wait_idle(60000.0, "host_error: refusals and link resets");
+    for (int s = STATUS_LIVE; s <= STATUS_LINK_RESET; s++)
+      if (s != STATUS_READ_ERROR && taken_by_status[s] == taken_before[s])
+        bench_error($sformatf("host_error: no completion with status %0d taken", s));
+    if (taken_by_status[STATUS_READ_ERROR] != taken_before[STATUS_READ_ERROR])
+      bench_error("host_error: a host read error completion where none was caused");
+    read_host_error(0, "after completions with status 1, 2 and 4");
+
+    // A host read error held in the queue by cpl_ready sets nothing until it
+    // is taken at the port.
+    fep.cpl_hold = 1;
+    error_oxid = free_oxid();
+    base = post(error_oxid, 0, 1, 4096);
+    error_regions.push_back('{first: base + 'h240, last: base + 'h25f, response: 2'b10, delay: 0});
+    cycles = 0;
+    while (!(cpl_valid && int'(cpl_data[19:17]) == STATUS_READ_ERROR) && cycles < 16000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (!(cpl_valid && int'(cpl_data[19:17]) == STATUS_READ_ERROR))
+      bench_error("host_error: no host read error completion offered while cpl_ready is held low");
+    wait_core(40);
+    read_host_error(0, "with a host read error completion held by cpl_ready");
+    if (!cpl_valid || int'(cpl_data[19:17]) != STATUS_READ_ERROR)
+      bench_error("bench: the held host read error completion left before it was released");
+    taken_before = taken_by_status;
+    fep.cpl_hold = 0;
+    while (taken_by_status[STATUS_READ_ERROR] == taken_before[STATUS_READ_ERROR])
+      @(posedge core_clk);
+    read_host_error(1, "after the host read error completion was taken");
+    error_regions.delete();
+    wait_idle(20000.0, "host_error: the held host read error");
+    check_port_counters(0);
+    check_port_counters(1);
+
+    // later completions of every status
+    live_oxid = free_oxid();
+    void'(post(live_oxid, 1, 1, 32768));
+    wait_core(40);
+    void'(post(live_oxid, 1, 1, 4096));
+    fep.post(make_command(free_oxid(), 0, 1, allocate(4096, 'h0f08), 4096));
+    post_traffic(3, 1024, 4096);
+    wait_idle(40000.0, "host_error: completions after the flag was set");
+    read_host_error(1, "after later completions");
+
+    // mac reset alone in mid-traffic, frames lost
+    hold_rrdy(1);
+    post_traffic(3, 16384, 24576);
+    wait_credit_exhausted(20000.0);
+    random_delay(3.0);
+    reset_with_read(0, 1, 0, 0, data, status, header_edge);
+    expect_host_error(data, status, 1, "in the first ring cycle after a mac reset");
+    hold_rrdy(0);
+    wait_idle(60000.0, "host_error: after the mac reset");
+    read_host_error(1, "after the exchanges of the mac reset completed");
+
+    // ring reset alone in mid-traffic
+    post_traffic(3, 4096, 8192);
+    wait_descriptors(0, 4, 5000.0);
+    reset_with_read(0, 0, 1, 0, data, status, header_edge);
+    expect_host_error(data, status, 1, "with its header at the edge that ends a ring reset");
+    wait_idle(40000.0, "host_error: after the ring reset");
+
+    // AXI reset alone in mid-traffic
+    post_traffic(3, 4096, 8192);
+    wait_outstanding(2);
+    reset_with_read(0, 0, 0, 1, data, status, header_edge);
+    expect_host_error(data, status, 1, "in the first ring cycle after an AXI reset");
+    wait_idle(40000.0, "host_error: after the AXI reset");
+    read_host_error(1, "after the exchanges of the AXI reset completed");
+
+    // core reset alone in mid-traffic clears it
+    post_traffic(3, 4096, 8192);
+    wait_descriptors(1, 4, 5000.0);
+    reset_with_read(1, 0, 0, 0, data, status, header_edge);
+    expect_host_error(data, status, 0, "in the first ring cycle after a core reset");
+    wait_cmd_ready();
+    wait_idle(40000.0, "host_error: after the core reset");
+    read_host_error(0, "after the core reset, traffic done");
+
+    // An AXI reset with the flag clear sets it through the status 3
+    // completions of the reads that it ends. At the first read after the
+    // reset the flag shows any such completion taken before the header.
+    post_traffic(3, 4096, 8192);
+    wait_outstanding(3);
+    taken_before = taken_by_status;
+    reset_with_read(0, 0, 0, 1, data, status, header_edge);
+    if (taken_by_status[STATUS_READ_ERROR] == taken_before[STATUS_READ_ERROR])
+      expect_host_error(data, status, 0, "in the first ring cycle after an AXI reset, no read error taken yet");
+    else if (read_error_taken_time < header_edge - ring_period)
+      expect_host_error(data, status, 1, "in the first ring cycle after an AXI reset, a read error taken");
+    wait_idle(40000.0, "host_error: after the AXI reset with the flag clear");
+    if (taken_by_status[STATUS_READ_ERROR] == taken_before[STATUS_READ_ERROR])
+      bench_error("host_error: no host read error completion after the AXI reset cut reads");
+    read_host_error(1, "after the AXI reset's host read errors");
+    check_port_counters(0);
+    check_port_counters(1);
+    $display("host_error: completions with status 0 to 4 taken in the step: %0d, %0d, %0d, %0d, %0d",
+             taken_by_status[0] - taken_at_start[0], taken_by_status[1] - taken_at_start[1],
+             taken_by_status[2] - taken_at_start[2], taken_by_status[3] - taken_at_start[3],
+             taken_by_status[4] - taken_at_start[4]);
+  endtask
