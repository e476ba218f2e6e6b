// List walker of one port
// The walker follows its port's active list from the head and stages each exchange's next visit
// in 512-byte host blocks, one AXI read per chunk, until the port holds 16 chunks. An exchange's
// context is taken from the picker's registers when held, else read from the context store. The
// walker also turns visit ends and errored exchanges into chunk releases for the chunk table, and
// after a write of a staging limit it releases all of the port's chunks and starts over.
module prefetch_walker
  import tss_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [11:0]       cfg_quantum_unit,
  input  logic [11:0]       cfg_max_frame,
  input  logic [8:0]        cfg_seq_limit,
  input  logic              limit_written,

  // decisions of this port, and frame issue's payload reads
  input  logic              dec_valid,
  input  frame_t            dec_frame,
  input  logic              pb_rd_grant,
  output logic              staging_hold,

  // picker registers of this port: head, next, tail
  input  logic [2:0]        held_valid,
  input  logic              held_pending,
  input  logic [2:0][10:0]  held_xid,
  input  context_t [2:0]    held_ctx,

  // context store read port
  output logic              ws_rd_valid,
  output logic [10:0]       ws_rd_xid,
  input  logic              ws_rd_grant,
  input  logic              ws_rd_data_valid,
  input  context_t          ws_rd_data,

  // this port's 16 chunks
  input  logic [15:0]       part_tail,
  input  logic [15:0][10:0] part_xid,
  input  logic [15:0][19:0] part_off,
  input  logic [15:0][9:0]  part_len,
  input  logic [15:0]       part_free,
  input  logic [15:0]       part_outstanding,

  // release to the chunk table
  output logic              release_valid,
  output logic [10:0]       release_xid,
  output logic [20:0]       release_ro,
  output logic              release_error,
  output logic              release_all,

  // read request, allocated when granted
  output logic              ar_req_valid,
  output logic              ar_req_open,
  input  logic              ar_req_grant,
  output logic [4:0]        ar_req_id,
  output logic [39:0]       ar_req_addr,
  output logic [3:0]        ar_req_len,
  output logic [10:0]       alloc_xid,
  output logic [19:0]       alloc_off,
  output logic [9:0]        alloc_len,
  output logic [4:0]        alloc_word,
  output logic [3:0]        alloc_slot,
  output logic [15:0]       alloc_clear_tail
);

  typedef enum logic [3:0] {
    WALK_HEAD,
    WALK_FETCH,
    WALK_READ,
    WALK_EVAL_CHECK,
    WALK_EVAL_SUM,
    WALK_EVAL_START,
    WALK_EVAL_TARGET,
    WALK_BLOCK,
    WALK_LENGTH,
    WALK_BURST,
    WALK_REQUEST,
    WALK_PAUSE
  } walk_state_t;

  walk_state_t state_q;
  logic [10:0] xid_q;
  // Only the staging fields of the captured context are read, synthesis drops the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  context_t    ctx_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // decision bookkeeping
  logic [20:0] dec_end;
  logic [1:0]  recent_valid_q;
  logic [1:0][10:0] recent_xid_q;

  assign dec_end = {1'b0, dec_frame.desc.ro} + {10'd0, dec_frame.desc.length_m1} + 21'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid_q <= 2'b00;
    end else begin
      recent_valid_q <= {recent_valid_q[0], dec_valid};
    end
  end

  always_ff @(posedge clk) begin
    recent_xid_q <= {recent_xid_q[0], dec_frame.xid};
  end

  // Releases. A visit end goes out at once. An exchange seen with the error bit in one of the
  // picker's registers makes no more decisions, so its chunks from its final RO on are released
  // too. That RO is the register's own: every copy takes a decision at the edge that ends the
  // slot, and a copy with the error bit decides nothing, so the sample covers every frame of
  // the exchange. One error release waits in a pending register while visit ends go first.
  logic        visit_end;
  logic [2:0]  error_seen;
  logic [2:0][20:0] error_ro;
  logic        error_found;
  logic [10:0] error_xid;
  logic [20:0] error_end;
  logic        pending_error_q;
  logic [10:0] pending_error_xid_q;
  logic [20:0] pending_error_ro_q;
  logic        sent_error_q;
  logic [10:0] sent_error_xid_q;
  logic [20:0] sent_error_ro_q;
  logic        pending_error_issue;
  logic        pending_error_load;

  assign visit_end = dec_valid && dec_frame.desc.last;

  // The picker's registers are sampled first, so their late arrival stays out of the compares.
  logic [2:0]       held_error_q;
  logic [2:0][10:0] held_error_xid_q;
  logic [2:0][20:0] held_error_ro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_error_q <= 3'b000;
    end else begin
      for (int i = 0; i < 3; i++) begin
        held_error_q[i] <= held_valid[i] && held_ctx[i].error && held_ctx[i].port == PORT[0] && !(i == 1 && held_pending);
      end
    end
    for (int i = 0; i < 3; i++) begin
      held_error_xid_q[i] <= held_xid[i];
      held_error_ro_q[i] <= {1'b0, held_ctx[i].ro};
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      error_seen[i] = held_error_q[i];
      error_ro[i] = held_error_ro_q[i];
      if (sent_error_q && held_error_xid_q[i] == sent_error_xid_q && error_ro[i] == sent_error_ro_q) begin
        error_seen[i] = 1'b0;
      end
      if (pending_error_q && held_error_xid_q[i] == pending_error_xid_q && error_ro[i] == pending_error_ro_q) begin
        error_seen[i] = 1'b0;
      end
    end

    error_found = |error_seen;
    if (error_seen[0]) begin
      error_xid = held_error_xid_q[0];
      error_end = error_ro[0];
    end else if (error_seen[1]) begin
      error_xid = held_error_xid_q[1];
      error_end = error_ro[1];
    end else begin
      error_xid = held_error_xid_q[2];
      error_end = error_ro[2];
    end
  end

  assign pending_error_issue = pending_error_q && !visit_end;
  assign pending_error_load = error_found && (!pending_error_q || pending_error_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_error_q <= 1'b0;
      sent_error_q <= 1'b0;
    end else begin
      if (pending_error_load) begin
        pending_error_q <= 1'b1;
      end else if (pending_error_issue) begin
        pending_error_q <= 1'b0;
      end
      // A chunk staged for the xid of the last error release ends its suppression. After its
      // error release an exchange is given no more chunks, so the chunk belongs to a new exchange
      // of that OX_ID, whose own error release may repeat the old one exactly.
      if (pending_error_issue) begin
        sent_error_q <= 1'b1;
      end else if (commit && xid_q == sent_error_xid_q) begin
        sent_error_q <= 1'b0;
      end
    end
  end

  // An error is found only while a held register shows one, so that gate opens on the
  // sampled flags and the deeper load condition stays on the flops.
  logic pending_error_clk;
  logic sent_error_clk;

  clock_gate u_pending_error_gate (
    .clk         (clk),
    .enable      (held_error_q != 3'b000),
    .test_enable (scan_en),
    .gated_clk   (pending_error_clk)
  );

  always_ff @(posedge pending_error_clk) begin
    if (pending_error_load) begin
      pending_error_xid_q <= error_xid;
      pending_error_ro_q <= error_end;
    end
  end

  clock_gate u_sent_error_gate (
    .clk         (clk),
    .enable      (pending_error_issue),
    .test_enable (scan_en),
    .gated_clk   (sent_error_clk)
  );

  always_ff @(posedge sent_error_clk) begin
    sent_error_xid_q <= pending_error_xid_q;
    sent_error_ro_q <= pending_error_ro_q;
  end

  // The release leaves here one cycle after its decision and reaches the chunk table state at
  // the end of the next cycle, which keeps the RO addition and the per-chunk subtraction in
  // separate cycles.
  logic        release_valid_q;
  logic [10:0] release_xid_q;
  logic [20:0] release_ro_q;
  logic        release_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= visit_end || pending_error_issue;
    end
    release_xid_q <= visit_end ? dec_frame.xid : pending_error_xid_q;
    release_ro_q <= visit_end ? dec_end : pending_error_ro_q;
    release_error_q <= !visit_end;
  end

  assign release_valid = release_valid_q;
  assign release_xid = release_xid_q;
  assign release_ro = release_ro_q;
  assign release_error = release_error_q;

  // Staging restart after a write of max_frame, quantum_unit or seq_frame_limit. A larger value
  // can make an exchange's next frame or visit longer than the chunks staged for it, and such
  // chunks can hold the port's share for good. The port stops deciding until frame issue has read
  // every decided beat, then all its chunks are released and the walk starts again at the head.
  // Frame issue frees a chunk two cycles after the read of its last beat, so the release waits
  // two quiet cycles, and decisions stay held one cycle longer, until the picker's staging flags
  // have seen the empty table.
  logic       restart_q;
  logic [9:0] unread_beats_q;
  logic [1:0] quiet_q;
  logic       released_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      unread_beats_q <= 10'd0;
      quiet_q <= 2'b00;
      released_q <= 1'b0;
    end else begin
      if (limit_written) begin
        restart_q <= 1'b1;
      end else if (release_all) begin
        restart_q <= 1'b0;
      end
      unread_beats_q <= unread_beats_q + (dec_valid ? {3'd0, dec_frame.desc.length_m1[10:4]} + 10'd1 : 10'd0)
                      - {9'd0, pb_rd_grant};
      quiet_q <= restart_q ? {quiet_q[0], unread_beats_q == 10'd0 && !dec_valid} : 2'b00;
      released_q <= release_all;
    end
  end

  assign release_all = restart_q && quiet_q[1];
  assign staging_hold = restart_q || released_q;

  // context source
  logic [2:0] held_hit;
  logic       pending_hit;
  logic       is_head;
  context_t   held_copy;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      held_hit[i] = held_valid[i] && held_xid[i] == xid_q;
    end
    pending_hit = held_pending && held_xid[1] == xid_q;
    if (held_pending) begin
      held_hit[1] = 1'b0;
    end
    if (held_hit[0]) begin
      held_copy = held_ctx[0];
    end else if (held_hit[1]) begin
      held_copy = held_ctx[1];
    end else begin
      held_copy = held_ctx[2];
    end
  end

  assign is_head = held_valid[0] && held_xid[0] == xid_q;

  // The walker restarts an exchange when a release for it is under way, because the chunks
  // that gave its start may be dropped or truncated.
  logic abort;
  logic evaluating;
  logic ctx_usable;

  assign ctx_usable = ctx_q.state inside {STATE_ACTIVE, STATE_IN_VISIT} && ctx_q.port == PORT[0] && !ctx_q.error;

  assign evaluating = state_q inside {WALK_EVAL_CHECK, WALK_EVAL_SUM, WALK_EVAL_START, WALK_EVAL_TARGET,
                                      WALK_BLOCK, WALK_LENGTH, WALK_BURST, WALK_REQUEST};
  assign abort = evaluating && release_valid && release_xid == xid_q;

  logic dec_here;
  logic dec_recent;

  assign dec_here = dec_valid && dec_frame.xid == xid_q;
  assign dec_recent = (recent_valid_q[0] && recent_xid_q[0] == xid_q) || (recent_valid_q[1] && recent_xid_q[1] == xid_q);

  // lap and pause
  logic       lap_started_q;
  logic       lap_allocated_q;
  logic [10:0] pause_head_q;
  logic [5:0] pause_timer_q;
  logic       pause_end;

  assign pause_end = !held_valid[0] || held_xid[0] != pause_head_q || (dec_valid && dec_frame.desc.last) || pause_timer_q == 6'd63;

  // staging arithmetic
  logic [15:0] quantum_q;
  logic [20:0] sequence_bytes_q;
  logic [20:0] visit_cap_q;
  logic [20:0] exchange_end_q;
  logic [15:0] tail_hit_q;
  logic [16:0] visit_bytes_q;
  logic [20:0] tail_end_q;
  logic        tail_found_q;
  logic [20:0] visit_q;
  logic [20:0] start_q;
  logic [20:0] target_q;
  logic        dec_seen_q;
  logic        disturbed_q;
  logic [8:0]  block_pos_q;
  logic [20:0] left_q;
  logic [20:5] addr_low_q;
  logic [9:0]  length_q;
  logic [19:0] addr_high_q;
  logic [3:0]  burst_len_q;
  logic [20:0] chunk_end_q;
  logic [15:0] tail_hit;
  logic [19:0] tail_off;
  logic [9:0]  tail_len;
  logic [9:0]  block_room;
  logic [3:0]  last_slot;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      tail_hit[j] = part_tail[j] && part_xid[j] == xid_q;
    end
    tail_off = 20'd0;
    tail_len = 10'd0;
    for (int j = 0; j < 16; j++) begin
      if (tail_hit_q[j]) begin
        tail_off = tail_off | part_off[j];
        tail_len = tail_len | part_len[j];
      end
    end
  end

  assign block_room = 10'd512 - {1'b0, block_pos_q};
  assign last_slot = 4'(({1'b0, block_pos_q} + length_q - 10'd1) >> 5);

  // A visit ends at the sequence frame limit, so the walker stages no more than that many full
  // frames. Without the cap a visit of one frame drops the rest of a quantum's chunks at its end,
  // and their reads, still running, hold the port's chunks and IDs through every later visit.
  always_ff @(posedge clk) begin
    sequence_bytes_q <= {12'd0, cfg_seq_limit} * {9'd0, cfg_max_frame};
  end

  // free chunk pick, registered, with the chunk taken this cycle masked out
  logic [15:0] available;
  logic [3:0]  pick_q;
  logic        pick_valid_q;
  logic        commit;
  logic [3:0]  pick;
  logic        pick_valid;

  assign available = part_free & ~part_outstanding & ~(commit ? (16'd1 << pick_q) : 16'd0);

  always_comb begin
    pick = 4'd0;
    pick_valid = 1'b0;
    for (int j = 15; j >= 0; j--) begin
      if (available[j]) begin
        pick = 4'(j);
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_valid;
    end
    pick_q <= pick;
  end

  // A chunk is requested only when its start is known to be current. With no staged chunk of
  // the exchange the start is the context's RO, which a decision since the capture may have moved.
  logic request_stale;

  assign request_stale = !tail_found_q && dec_seen_q;
  assign ar_req_valid = state_q == WALK_REQUEST && pick_valid_q && !abort && !request_stale && !restart_q;
  assign ar_req_open = state_q == WALK_REQUEST && pick_valid_q;
  assign commit = ar_req_valid && ar_req_grant;

  assign ar_req_id = {PORT[0], pick_q};
  assign ar_req_addr = {addr_high_q, addr_low_q[19:5], 5'd0};
  assign ar_req_len = burst_len_q;
  assign alloc_xid = xid_q;
  assign alloc_off = start_q[19:0];
  assign alloc_len = length_q;
  assign alloc_word = block_pos_q[8:4];
  assign alloc_slot = block_pos_q[8:5];
  assign alloc_clear_tail = tail_hit_q;

  assign ws_rd_valid = state_q == WALK_FETCH && !pending_hit && !(|held_hit);
  assign ws_rd_xid = xid_q;

  // walker sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WALK_HEAD;
      lap_started_q <= 1'b0;
      lap_allocated_q <= 1'b0;
      dec_seen_q <= 1'b0;
      disturbed_q <= 1'b0;
    end else begin
      dec_seen_q <= dec_seen_q || dec_here;

      case (state_q)
        WALK_HEAD: begin
          if (held_valid[0]) begin
            xid_q <= held_xid[0];
            state_q <= WALK_FETCH;
          end
        end

        WALK_FETCH: begin
          if (is_head && lap_started_q && !lap_allocated_q) begin
            pause_head_q <= xid_q;
            state_q <= WALK_PAUSE;
          end else if (pending_hit) begin
            state_q <= WALK_FETCH;
          end else if (|held_hit) begin
            dec_seen_q <= dec_here || dec_recent;
            state_q <= WALK_EVAL_CHECK;
            if (is_head) begin
              lap_started_q <= 1'b1;
              lap_allocated_q <= 1'b0;
            end
          end else if (ws_rd_grant) begin
            disturbed_q <= 1'b0;
            state_q <= WALK_READ;
          end
        end

        WALK_READ: begin
          if (ws_rd_data_valid) begin
            if (disturbed_q || pending_hit || |held_hit) begin
              state_q <= WALK_FETCH;
            end else begin
              dec_seen_q <= dec_here || dec_recent;
              state_q <= WALK_EVAL_CHECK;
            end
          end else begin
            disturbed_q <= disturbed_q || pending_hit || |held_hit;
          end
        end

        WALK_EVAL_CHECK: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else if (!ctx_usable) begin
            if (is_head) begin
              pause_head_q <= xid_q;
              state_q <= WALK_PAUSE;
            end else begin
              state_q <= WALK_HEAD;
            end
          end else begin
            state_q <= WALK_EVAL_SUM;
          end
        end

        WALK_EVAL_SUM: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else begin
            tail_found_q <= |tail_hit_q;
            state_q <= WALK_EVAL_START;
          end
        end

        WALK_EVAL_START: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else begin
            state_q <= WALK_EVAL_TARGET;
          end
        end

        WALK_EVAL_TARGET: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else begin
            state_q <= WALK_BLOCK;
          end
        end

        WALK_BLOCK: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else if (start_q >= target_q) begin
            xid_q <= ctx_q.link;
            state_q <= WALK_FETCH;
          end else begin
            state_q <= WALK_LENGTH;
          end
        end

        WALK_LENGTH: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else begin
            state_q <= WALK_BURST;
          end
        end

        WALK_BURST: begin
          if (abort) begin
            state_q <= WALK_FETCH;
          end else begin
            state_q <= WALK_REQUEST;
          end
        end

        WALK_REQUEST: begin
          if (abort || request_stale) begin
            state_q <= WALK_FETCH;
          end else if (commit) begin
            tail_found_q <= 1'b1;
            lap_allocated_q <= 1'b1;
            state_q <= WALK_BLOCK;
          end
        end

        WALK_PAUSE: begin
          if (pause_end) begin
            lap_started_q <= 1'b0;
            state_q <= WALK_HEAD;
          end
        end

        default: begin
          state_q <= WALK_HEAD;
        end
      endcase

      if (release_all) begin
        lap_started_q <= 1'b0;
        state_q <= WALK_HEAD;
      end
    end
  end

  // Staging registers, each group behind a gate that opens exactly when the walk above loads it
  logic ctx_from_held;
  logic ctx_from_store;
  logic check_load;
  logic sum_load;
  logic start_load;
  logic target_load;
  logic block_load;
  logic length_load;
  logic burst_load;
  logic request_load;

  assign ctx_from_held = rst_n && state_q == WALK_FETCH && !(is_head && lap_started_q && !lap_allocated_q)
                       && !pending_hit && |held_hit;
  assign ctx_from_store = rst_n && state_q == WALK_READ && ws_rd_data_valid && !(disturbed_q || pending_hit || |held_hit);
  assign check_load = rst_n && state_q == WALK_EVAL_CHECK && !abort && ctx_usable;
  assign sum_load = rst_n && state_q == WALK_EVAL_SUM && !abort;
  assign start_load = rst_n && state_q == WALK_EVAL_START && !abort;
  assign target_load = rst_n && state_q == WALK_EVAL_TARGET && !abort;
  assign block_load = rst_n && state_q == WALK_BLOCK && !abort && !(start_q >= target_q);
  assign length_load = rst_n && state_q == WALK_LENGTH && !abort;
  assign burst_load = rst_n && state_q == WALK_BURST && !abort;
  assign request_load = rst_n && commit;

  logic ctx_clk;
  logic check_clk;
  logic tail_hit_clk;
  logic sum_clk;
  logic visit_clk;
  logic start_clk;
  logic target_clk;
  logic block_clk;
  logic length_clk;
  logic burst_clk;

  clock_gate u_ctx_gate (
    .clk         (clk),
    .enable      (ctx_from_held || ctx_from_store),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_q <= state_q == WALK_FETCH ? held_copy : ws_rd_data;
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    quantum_q <= {12'd0, ctx_q.weight} * {4'd0, cfg_quantum_unit};
    visit_cap_q <= ctx_q.remaining < sequence_bytes_q ? ctx_q.remaining : sequence_bytes_q;
    exchange_end_q <= {1'b0, ctx_q.ro} + ctx_q.remaining;
  end

  clock_gate u_tail_hit_gate (
    .clk         (clk),
    .enable      (check_load || request_load),
    .test_enable (scan_en),
    .gated_clk   (tail_hit_clk)
  );

  always_ff @(posedge tail_hit_clk) begin
    tail_hit_q <= state_q == WALK_REQUEST ? 16'd1 << pick_q : tail_hit;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // at least one frame, for a visit resumed after a max_frame raise with less deficit
  logic [16:0] visit_sum;

  assign visit_sum = {2'd0, ctx_q.deficit, 4'd0} + (ctx_q.state == STATE_ACTIVE ? {1'b0, quantum_q} : 17'd0);

  always_ff @(posedge sum_clk) begin
    visit_bytes_q <= visit_sum > {5'd0, cfg_max_frame} ? visit_sum : {5'd0, cfg_max_frame};
    tail_end_q <= {1'b0, tail_off} + {11'd0, tail_len};
  end

  clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_q <= visit_cap_q < {4'd0, visit_bytes_q} ? visit_cap_q : {4'd0, visit_bytes_q};
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load || request_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (state_q == WALK_REQUEST) begin
      start_q <= chunk_end_q;
    end else begin
      start_q <= (tail_found_q && tail_end_q > {1'b0, ctx_q.ro}) ? tail_end_q : {1'b0, ctx_q.ro};
    end
  end

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_q <= {1'b0, ctx_q.ro} + visit_q;
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_pos_q <= {ctx_q.base[2:0], 6'd0} + start_q[8:0];
    left_q <= exchange_end_q - start_q;
    addr_low_q <= 16'(({1'b0, ctx_q.base[13:0], 6'd0} + {1'b0, start_q[19:0]}) >> 5);
  end

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_load),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_q <= left_q < {11'd0, block_room} ? left_q[9:0] : block_room;
    addr_high_q <= ctx_q.base[33:14] + {19'd0, addr_low_q[20]};
  end

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_len_q <= last_slot - block_pos_q[8:5];
    chunk_end_q <= start_q + {11'd0, length_q};
  end

  always_ff @(posedge clk) begin
    if (state_q == WALK_PAUSE) begin
      pause_timer_q <= pause_timer_q + 6'd1;
    end else begin
      pause_timer_q <= 6'd0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(error_found && dec_valid && dec_frame.xid == error_xid))
        else $error("port %0d error release for xid 0x%03h sampled before its last decision", PORT, error_xid);
      if (commit) begin
        assert (length_q != 10'd0 && length_q <= 10'd512)
          else $error("port %0d chunk length %0d", PORT, length_q);
        assert ({1'b0, block_pos_q} + length_q <= 10'd512)
          else $error("port %0d chunk crosses a 512-byte host block", PORT);
        assert (chunk_end_q <= exchange_end_q)
          else $error("port %0d chunk passes the exchange's last byte", PORT);
      end
      assert (!(pb_rd_grant && unread_beats_q == 10'd0))
        else $error("port %0d payload read with no decided beat left", PORT);
      assert (unread_beats_q <= 10'd640)
        else $error("port %0d more decided beats than frame issue can queue", PORT);
    end
  end

endmodule
