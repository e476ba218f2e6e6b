Release 2.1, status bit 3 host_error in register_file. One flip-flop is set on the registered
completion event (cpl_push_valid, cpl_push_ready and status 3, the event on which errors counts)
and held until the synchronous core reset. The status read value carries it as bit 3. A write to
status is refused as before and answers the read value, so it carries the bit too.

diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -73,6 +73,7 @@
   logic [31:0] frames [PORTS];
   logic [15:0] completions [PORTS];
   logic [15:0] errors [PORTS];
+  logic        host_error;
 
   always_comb begin
     readable = 1'b1;
@@ -80,7 +81,7 @@
     if (reg_req_addr == 8'h00) begin
       read_value = 16'h7551;
     end else if (reg_req_addr == 8'h01) begin
-      read_value = {13'd0, port_enable, sweep_done};
+      read_value = {12'd0, host_error, port_enable, sweep_done};
     end else if (port_register) begin
       case (offset)
         4'd0: read_value = 16'(cfg_quantum_unit[port]);
@@ -222,4 +223,13 @@
     end
   end
 
+  // host read error flag, cleared only by the core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      host_error <= 1'b0;
+    end else if (cpl_push_valid && cpl_push_ready && (cpl_push_status == CPL_READ_ERROR)) begin
+      host_error <= 1'b1;
+    end
+  end
+
 endmodule
