// R_RDY return for one port.
// In mac_clk each R_RDY pulse is counted in a Gray counter that the core side reads
// through synchronizers and turns into rrdy_inc. The mac side also counts frames in
// flight, and a core reset turns them into old frames whose R_RDYs are dropped; the
// port stays disabled until none is left, then reloads its credit. In core_clk a close
// queue keeps every decided frame, and each returned credit retires the oldest one once
// frame issue has read its payload. A mac reset reports every queued frame as lost, then
// the port reloads its credit.
module credit_return
  import tss_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             mac_clk,
  input  logic             mac_rst_n,
  input  logic             test_enable,

  // reset indications from this port's frame_issue
  input  logic             mac_in_reset,
  input  logic             core_in_reset,
  input  logic             mac_flush,

  // MAC side
  input  logic             mac_rrdy,
  input  logic             desc_accept,
  input  logic             desc_accept_old,
  input  logic             desc_old_waiting,

  // decisions
  input  logic             dec_valid,
  input  logic [XID_W-1:0] dec_xid,
  input  logic             dec_last,
  input  logic             frame_read,

  // picker
  output logic [1:0]       rrdy_inc,
  output logic             port_enable,
  output logic             credit_reload,
  output logic             close_room,

  // sequence close
  output logic             close_valid,
  output logic [XID_W-1:0] close_xid,
  output logic             close_last,
  output logic             close_error,
  input  logic             close_ready
);

  localparam int QUEUE = 32;

  // mac side: R_RDY input and frames in flight
  logic       rrdy_q;
  logic       accept_q;
  logic       accept_old_q;
  logic [5:0] in_flight;
  logic [5:0] in_flight_next;
  logic [5:0] old_frames;
  logic [5:0] old_frames_next;
  logic       counted;
  logic [3:0] rrdy_count;
  logic [3:0] rrdy_count_next;
  logic [3:0] rrdy_gray;
  logic       old_clear;

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      rrdy_q <= 1'b0;
      accept_q <= 1'b0;
      accept_old_q <= 1'b0;
    end else begin
      rrdy_q <= mac_rrdy;
      accept_q <= desc_accept;
      accept_old_q <= desc_accept_old;
    end
  end

  // Every frame in flight while the core is in reset becomes old, and old frames take
  // their R_RDYs first. An R_RDY that finds no frame in flight is dropped here, before
  // the Gray count, so it can never raise the credit.
  assign in_flight_next = in_flight + 6'(accept_q) - 6'(rrdy_q && (in_flight != '0));
  assign counted = rrdy_q && (in_flight != '0) && (old_frames == '0) && !core_in_reset;

  always_comb begin
    if (core_in_reset) begin
      old_frames_next = in_flight_next;
    end else begin
      old_frames_next = old_frames + 6'(accept_old_q) - 6'(rrdy_q && (old_frames != '0));
    end
  end

  // A descriptor offered before a core reset becomes an old frame once the MAC takes it,
  // so the port also waits until no such descriptor is offered.
  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      in_flight <= '0;
      old_frames <= '0;
      old_clear <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      old_frames <= old_frames_next;
      old_clear <= (old_frames_next == '0) && !mac_flush && !desc_old_waiting;
    end
  end

  // Gray count of credits, cleared while either side is in reset
  assign rrdy_count_next = rrdy_count + 4'(counted);

  always_ff @(posedge mac_clk) begin
    if (mac_flush) begin
      rrdy_count <= '0;
      rrdy_gray <= '0;
    end else begin
      rrdy_count <= rrdy_count_next;
      rrdy_gray <= rrdy_count_next ^ (rrdy_count_next >> 1);
    end
  end

  // crossings into core_clk
  logic [3:0] rrdy_gray_seen;
  logic       old_clear_seen;

  for (genvar i = 0; i < 4; i++) begin : gray_sync
    sync_bit count_bit (
      .clk (core_clk),
      .d   (rrdy_gray[i]),
      .q   (rrdy_gray_seen[i])
    );
  end

  sync_bit old_sync (
    .clk (core_clk),
    .d   (old_clear),
    .q   (old_clear_seen)
  );

  // core side: credits returned since the last cycle
  logic [3:0] count_seen;
  logic [3:0] count_last;
  logic [3:0] returned;
  logic       enabled;

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] count;
    count[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  assign count_seen = from_gray(rrdy_gray_seen);

  assign returned = count_seen - count_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || mac_in_reset) begin
      count_last <= '0;
      rrdy_inc <= '0;
    end else begin
      count_last <= count_seen;
      rrdy_inc <= enabled ? returned[1:0] : 2'd0;
    end
  end

  // close queue
  logic [XID_W:0] rows [QUEUE];
  logic [4:0]     head;
  logic [4:0]     tail;
  logic [5:0]     count;
  logic [5:0]     count_next;
  logic [5:0]     lost;
  logic [5:0]     pending;
  logic [5:0]     pending_next;
  logic [6:0]     pending_sum;
  logic           lost_mode;
  logic           lose_head;
  logic           head_last;
  logic           pop;
  logic           pop_credit;
  logic [5:0]     frames_read;
  logic           head_read;

  for (genvar r = 0; r < QUEUE; r++) begin : close_rows
    logic row_clk;
    logic [XID_W:0] row;

    clock_gate gate (
      .clk         (core_clk),
      .enable      (dec_valid && (tail == 5'(r))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= {dec_last, dec_xid};
    end

    assign rows[r] = row;
  end

  assign head_last = rows[head][XID_W];
  assign lost_mode = mac_in_reset || (lost != '0);

  // An entry retires only after frame issue has read or dropped its frame's payload. The
  // exchange's completion, and so a new exchange of its xid, then comes after every lookup
  // of its beats and every chunk free, also when the R_RDY overtakes the payload or a mac
  // reset loses the frame.
  assign head_read = frames_read != '0;

  // Every retired entry gives a close record, also one that closes no sequence, because
  // context_update counts the records to release an exchange that left with error.
  // Entries whose R_RDY already returned sit at the head and still close normally after a
  // mac reset; only the entries behind them are lost.
  // An R_RDY in rrdy_inc in the first cycle of a mac reset belongs to the head, so the
  // head waits a cycle for it to reach pending instead of being retired as lost.
  assign lose_head = lost_mode && (pending == '0) && (rrdy_inc == '0) && head_read;
  assign close_valid = (count != '0) && (lose_head || ((pending != '0) && head_read));
  assign close_xid = rows[head][XID_W-1:0];
  assign close_last = head_last;
  assign close_error = lost_mode && (pending == '0);
  assign pop_credit = (pending != '0) && (count != '0) && head_read && close_ready;
  assign pop = pop_credit || (lose_head && (count != '0) && close_ready);
  assign count_next = count + 6'(dec_valid) - 6'(pop);
  assign pending_sum = 7'(pending) + 7'(rrdy_inc) - 7'(pop_credit);
  assign pending_next = (pending_sum > 7'(count_next)) ? count_next : 6'(pending_sum);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      lost <= '0;
      pending <= '0;
      frames_read <= '0;
    end else begin
      if (dec_valid) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count_next;

      // every frame queued without its R_RDY while the MAC side is in reset is lost
      if (mac_in_reset) begin
        lost <= count_next - pending_next;
      end else if (lost_mode && pop && !pop_credit) begin
        lost <= lost - 1'b1;
      end

      // a credit with no frame queued for it is dropped
      pending <= pending_next;

      // frames read, in decision order, not yet retired
      frames_read <= frames_read + 6'(frame_read) - 6'(pop);
    end
  end

  // Room for one more decision in the port's next slot. The port decides only in every
  // second cycle, so no decision enters the queue between this register and that slot.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      close_room <= 1'b0;
    end else begin
      close_room <= count_next < 6'(QUEUE);
    end
  end

  // port enable and credit reload
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enabled <= 1'b0;
      credit_reload <= 1'b0;
    end else if (mac_in_reset) begin
      enabled <= 1'b0;
      credit_reload <= 1'b0;
    end else begin
      credit_reload <= !enabled && old_clear_seen && (lost == '0);
      if (!enabled && old_clear_seen && (lost == '0)) begin
        enabled <= 1'b1;
      end
    end
  end

  // The picker loads the credit in the reload cycle and drops that cycle's decrement,
  // so we hold the port off until the next cycle.
  assign port_enable = enabled && !credit_reload && !mac_in_reset;

  // checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !mac_in_reset) begin
      assert (returned <= 4'd2)
        else $error("credit_return: R_RDY count moved by more than two in a cycle");
      assert (!(dec_valid && !enabled))
        else $error("credit_return: decision on a disabled port");
    end
    if (core_rst_n) begin
      assert (!(dec_valid && (count == 6'(QUEUE)) && !pop))
        else $error("credit_return: close queue overflow");
      assert ((count <= 6'(QUEUE)) && (pending <= count) && (lost <= count) && (frames_read <= count))
        else $error("credit_return: close queue count out of range");
    end
  end

endmodule
