// Formal stand-in for the kit's clock gate cell
// The solver steps every flop on one clock, so the gate's enable is not modelled. The payload
// flops behind these gates feed no ce or clock enable, and the write queue entries, which do,
// keep their load condition on the flops, so stepping them on every clock changes nothing.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
