// Formal stand-in for sram_256x128, which checks that every access comes with the clock enable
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

  // rdata is left undriven, which SBY turns into a free value in every step

  // The first step is the reset cycle from an arbitrary state, so the check starts
  // with the state that the first reset edge leaves.
  logic reset_passed = 1'b0;

  always_ff @(posedge clk) begin
    reset_passed <= 1'b1;
  end

  always_comb begin
    if (reset_passed) begin
      access_enabled: assert (!ce || clock_enable);
    end
  end

endmodule
