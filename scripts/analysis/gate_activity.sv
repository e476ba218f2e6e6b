// Enable duty of every clock_gate in a bench run, bound into the wrapper by scripts/analysis/gate_activity.sh
module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled_cycles = 0;
  longint unsigned open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) begin
      enabled_cycles <= enabled_cycles + 1;
    end
    if (enable || test_enable) begin
      open_cycles <= open_cycles + 1;
    end
  end

  final begin
    $display("GATE_ACTIVITY %m %0d %0d %0d", enabled_cycles, open_cycles, cycles);
  end

endmodule

bind clock_gate gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
