// 256x128 single-port SRAM, the only place that names the macro
module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro is held while test_enable is high, because in shift the scan
  // flops would read and write it at unknown addresses.
  logic macro_ce;

  assign macro_ce = ce & !test_enable;

  fakeram_256x128 ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
