// Raw reset input into its own clock domain, asserted and released on clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  sync_bit sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
