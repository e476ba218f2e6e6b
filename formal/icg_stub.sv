// Formal stand-in for the kit's clock gate cell
// The solver steps every flop on one clock, so the gate's enable is not modelled. The flops
// behind these gates hold payload and write data only, which no ce or clock enable reads.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
