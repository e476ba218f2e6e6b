// Dual-clock FIFO with flip-flop storage written in the write clock.
// Each pointer counts modulo 2*DEPTH, and its Gray code is taken from the middle
// 2*DEPTH values of a PTR_W-bit reflected Gray sequence, whose two ends are mirror
// codes, so exactly one bit changes per step for any DEPTH, including the wrap.
// Both sides stop while either reset flag is up (own flag, or the peer's flag as
// synchronized by the parent). The side that resets clears its pointer GAP cycles after
// its flag leaves, more than one period of the other clock, so the peer always sees the
// flag before the pointer jump; the peer clears its pointer as soon as it sees the flag.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter int WR_GAP = 3,
  parameter int RD_GAP = 2
) (
  input  logic                       test_enable,

  // write side
  input  logic                       wr_clk,
  input  logic                       wr_reset,
  input  logic                       wr_peer_reset,
  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [WIDTH-1:0]           wr_data,
  output logic [$clog2(DEPTH+1)-1:0] wr_count,

  // read side
  input  logic                       rd_clk,
  input  logic                       rd_reset,
  input  logic                       rd_peer_reset,
  output logic                       rd_valid,
  input  logic                       rd_ready,
  output logic [WIDTH-1:0]           rd_data
);

  localparam int PTR_W = $clog2(2 * DEPTH);
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int OFFSET = (1 << (PTR_W - 1)) - DEPTH;
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(2 * DEPTH - 1);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] pointer);
    logic [PTR_W-1:0] code;
    code = pointer + PTR_W'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] code;
    code[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - PTR_W'(OFFSET);
  endfunction

  logic [PTR_W-1:0]  wr_pointer;
  logic [ADDR_W-1:0] wr_address;
  logic [PTR_W-1:0]  wr_gray;
  logic [PTR_W-1:0]  rd_pointer;
  logic [ADDR_W-1:0] rd_address;
  logic [PTR_W-1:0]  rd_gray;
  logic [PTR_W-1:0]  rd_gray_seen;
  logic [PTR_W-1:0]  wr_gray_seen;
  logic [WIDTH-1:0]  rows [DEPTH];

  // stop at the flags, clear after the gap
  logic [WR_GAP-2:0] wr_reset_delay;
  logic [RD_GAP-2:0] rd_reset_delay;
  logic              wr_stop;
  logic              wr_clear;
  logic              rd_stop;
  logic              rd_clear;

  always_ff @(posedge wr_clk) begin
    wr_reset_delay[0] <= wr_reset;
    for (int i = 1; i < WR_GAP - 1; i++) begin
      wr_reset_delay[i] <= wr_reset_delay[i-1];
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_reset_delay[0] <= rd_reset;
    for (int i = 1; i < RD_GAP - 1; i++) begin
      rd_reset_delay[i] <= rd_reset_delay[i-1];
    end
  end

  assign wr_stop = wr_reset || wr_peer_reset;
  assign wr_clear = wr_reset_delay[WR_GAP-2] || wr_peer_reset;
  assign rd_stop = rd_reset || rd_peer_reset;
  assign rd_clear = rd_reset_delay[RD_GAP-2] || rd_peer_reset;

  // pointer crossings
  for (genvar i = 0; i < PTR_W; i++) begin : gray_sync
    sync_bit to_write (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_seen[i])
    );
    sync_bit to_read (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );
  end

  // write side occupancy
  logic [PTR_W-1:0] rd_pointer_seen;
  logic [PTR_W:0]   difference;
  logic             write;
  logic [PTR_W-1:0] wr_pointer_next;

  assign rd_pointer_seen = from_gray(rd_gray_seen);
  assign difference = {1'b0, wr_pointer} - {1'b0, rd_pointer_seen};
  assign wr_count = difference[PTR_W] ? COUNT_W'(difference + (PTR_W + 1)'(2 * DEPTH)) : COUNT_W'(difference);
  assign wr_ready = !wr_stop && !wr_clear && (wr_count != COUNT_W'(DEPTH));
  assign write = wr_valid && wr_ready;
  assign wr_pointer_next = (wr_pointer == LAST_PTR) ? '0 : wr_pointer + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_address <= '0;
      wr_gray <= to_gray('0);
    end else if (write) begin
      wr_pointer <= wr_pointer_next;
      wr_address <= (wr_address == LAST_ADDR) ? '0 : wr_address + 1'b1;
      wr_gray <= to_gray(wr_pointer_next);
    end
  end

  // storage rows
  for (genvar r = 0; r < DEPTH; r++) begin : storage
    logic row_clk;
    logic [WIDTH-1:0] row;

    clock_gate gate (
      .clk         (wr_clk),
      .enable      (write && (wr_address == ADDR_W'(r))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= wr_data;
    end

    assign rows[r] = row;
  end

  // read side
  logic             read;
  logic [PTR_W-1:0] rd_pointer_next;

  assign rd_valid = !rd_stop && !rd_clear && (wr_gray_seen != rd_gray);
  assign rd_data = rows[rd_address];
  assign read = rd_valid && rd_ready;
  assign rd_pointer_next = (rd_pointer == LAST_PTR) ? '0 : rd_pointer + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer <= '0;
      rd_address <= '0;
      rd_gray <= to_gray('0);
    end else if (read) begin
      rd_pointer <= rd_pointer_next;
      rd_address <= (rd_address == LAST_ADDR) ? '0 : rd_address + 1'b1;
      rd_gray <= to_gray(rd_pointer_next);
    end
  end

  // the Gray sequence has exactly one bit change per step, the wrap included
  always_ff @(posedge wr_clk) begin
    if (write) begin
      assert ($countones(wr_gray ^ to_gray(wr_pointer_next)) == 1)
        else $error("async_fifo: Gray step changes more than one bit");
    end
  end

endmodule
