// Formal runs start in reset
module reset_start (
  input logic clk,
  input logic rst_n
);

  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      starts_in_reset: assume (!rst_n);
    end
  end

endmodule
