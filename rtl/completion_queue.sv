// Completion FIFO towards the front-end processor.
// Entry 0 is always the oldest record, so cpl_valid and cpl_data come straight
// from flip-flops. Two producers push, intake on port 0 and context_update on
// port 1. A push is taken whenever it is valid: a producer starts work that can
// push only while cpl_push_ready is high, and the room left above READY_LIMIT
// covers every push already started (three cycles of pushes at most).
module completion_queue #(
  parameter int DEPTH = 8,
  parameter int READY_LIMIT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // producers
  input  logic [1:0]       cpl_push_valid,
  input  logic [1:0][63:0] cpl_push_data,
  output logic [1:0]       cpl_push_ready,

  // front-end processor
  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [63:0]      cpl_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][63:0] entry_data;
  logic                   head_valid;
  logic [COUNT_W-1:0]     count;

  logic               pop;
  logic [COUNT_W-1:0] kept;
  logic [COUNT_W-1:0] second_slot;
  logic [COUNT_W:0]   count_next;

  assign pop = head_valid & cpl_ready;
  assign kept = count - COUNT_W'(pop);
  assign second_slot = kept + COUNT_W'(cpl_push_valid[0]);
  assign count_next = {1'b0, kept} + (COUNT_W + 1)'(cpl_push_valid[0]) + (COUNT_W + 1)'(cpl_push_valid[1]);

  // Shift on pop, then append in producer order. The entries change only on a push or a
  // pop, and a pop needs a head, so the gate opens on pushes and head_valid and leaves
  // cpl_ready, a late input, to the entries' own conditions.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (head_valid | (cpl_push_valid != 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (cpl_push_valid[0] && COUNT_W'(i) == kept) begin
        entry_data[i] <= cpl_push_data[0];
      end else if (cpl_push_valid[1] && COUNT_W'(i) == second_slot) begin
        entry_data[i] <= cpl_push_data[1];
      end else if (pop && i < DEPTH - 1) begin
        entry_data[i] <= entry_data[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next[COUNT_W-1:0];
      head_valid <= count_next != '0;
    end
  end

  assign cpl_valid = head_valid;
  assign cpl_data = entry_data[0];

  // room for the pushes already started
  assign cpl_push_ready[0] = count <= COUNT_W'(READY_LIMIT);
  assign cpl_push_ready[1] = count <= COUNT_W'(READY_LIMIT);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= (COUNT_W + 1)'(DEPTH))
        else $error("completion queue overflow");
      assert (!(cpl_push_valid[0] && !cpl_push_ready[0]))
        else $error("intake pushed a completion without room");
    end
  end

endmodule
