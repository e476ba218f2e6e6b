// Simulation model of the 256x128 SRAM macro with the kit's pin names.
// A write replaces the word, and rd_out then shows the old word. With ce_in low
// rd_out goes unknown, as in the kit's own model, so no design may rely on it holding.

// Edges with ce_in high, summed over every instance. The testbench reads the count
// here because it may name nothing inside the design.
package fakeram_accesses;
  longint unsigned count = 0;
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert ((^{we_in, addr_in}) !== 1'bx)
        else $error("fakeram_256x128: unknown we_in or addr_in with ce_in high");
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Icarus cannot assign a package variable, so the own netlist benches leave the count out.
`ifndef FAKERAM_NO_ACCESS_COUNT
  always @(posedge clk)
    if (ce_in)
      fakeram_accesses::count++;
`endif

endmodule
