// 256x128 single-port SRAM behind its clock gate, the only place that names the macro
module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock energy is spent on every edge it sees, so its clock is gated. The gate
  // takes clock_enable, which must be high in every cycle in which ce can be.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // The macro is held while test_enable is high, because in shift the scan
  // flops would read and write it at unknown addresses.
  logic macro_ce;

  assign macro_ce = ce & !test_enable;

  fakeram_256x128 ram (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // an access in a cycle with the clock gated off would be lost
  access_enabled: assert property (@(posedge clk) macro_ce |-> clock_enable)
    else $error("sram_256x128: access with the clock gated off");

endmodule
