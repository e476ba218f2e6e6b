// Deficit round-robin over one port's active list.
// The port keeps its head, next and tail contexts in registers and decides in
// its slot from registers only. In that slot it also reads the next's successor,
// which is captured into the next register in the off cycle when the head moves
// on, so a new head has spent a full cycle in the next register. The off cycle
// computes the head's frame and staging flags, with the head's frame end, exchange
// end and effective deficit kept beside it. Every update of an exchange reaches
// every register that holds it, and ops found while the next is pending are
// parked and merged at capture.
module picker_port
  import tss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              slot,

  // configuration
  input  logic [11:0]                       cfg_quantum_unit,
  input  logic [11:0]                       cfg_max_frame,
  input  logic [1:0]                        cfg_open_limit,
  input  logic [8:0]                        cfg_seq_frame_limit,
  input  logic [5:0]                        cfg_initial_credit,
  output logic [5:0]                        credit,

  // credit return
  input  logic [1:0]                        rrdy_inc,
  input  logic                              port_enable,
  input  logic                              credit_reload,

  // frame issue
  output logic                              dec_valid,
  output frame_t                            dec_frame,
  input  logic                              fi_ready,

  // this port's half of the chunk table
  input  logic [CHUNKS_PER_PORT-1:0]              chunk_valid,
  input  logic [CHUNKS_PER_PORT-1:0]              chunk_filled,
  input  logic [CHUNKS_PER_PORT-1:0]              chunk_error,
  input  logic [CHUNKS_PER_PORT-1:0][XID_W-1:0]   chunk_xid,
  input  logic [CHUNKS_PER_PORT-1:0][RO_W-1:0]    chunk_off,
  input  logic [CHUNKS_PER_PORT-1:0][9:0]         chunk_len,

  // held registers: head, next, tail
  output logic [2:0]                        held_valid,
  output logic                              held_pending,
  output logic [2:0][XID_W-1:0]             held_xid,
  output context_t [2:0]                    held_ctx,

  // list insertion
  input  logic                              ins_valid,
  output logic                              ins_ready,
  input  logic [XID_W-1:0]                  ins_xid,
  input  context_t                          ins_ctx,

  // updates of held exchanges
  input  logic                              op_valid,
  input  logic [XID_W-1:0]                  op_xid,
  input  logic                              op_close,
  input  logic                              op_error,
  input  logic                              op_kind,

  // error head that left the list
  output logic                              left_valid,
  output logic [XID_W-1:0]                  left_xid,
  output logic                              left_close,
  output logic [5:0]                        left_mark,
  input  logic                              left_ready,

  // context store
  output logic                              rd_valid,
  output logic [XID_W-1:0]                  rd_xid,
  input  logic                              rd_grant,
  input  logic                              rd_data_valid,
  input  context_t                          rd_data,
  output logic                              wr_valid,
  output logic [XID_W-1:0]                  wr_xid,
  output context_t                          wr_data,
  input  logic                              wr_ready
);

  function automatic context_t apply_op(input context_t value, input logic hit, input logic close,
                                        input logic error, input logic kind);
    context_t result;
    result = value;
    if (hit && close) begin
      result.open = value.open - 2'd1;
    end
    if (hit && error && !value.error) begin
      result.error = 1'b1;
      result.seq_cnt[0] = kind;
    end
    return result;
  endfunction

  // a + b >= c through one carry-save layer and one carry chain
  function automatic logic sum_at_least(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [22:0] x;
    logic [22:0] y;
    logic [22:0] z;
    logic [22:0] sum;
    logic [22:0] carry;
    // only the carry out is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    x = {2'b0, a};
    y = {2'b0, b};
    z = ~{2'b0, c};
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    total = {1'b0, sum} + {carry, 1'b1};
    return total[23];
  endfunction

  // configuration snapshot; a change stops decisions until the head is recomputed
  logic [11:0] max_frame;
  logic [11:0] quantum_unit;
  logic [1:0]  open_limit;
  logic [8:0]  seq_limit;
  logic        cfg_change;
  logic [7:0]  frame_units;
  logic [10:0] max_frame_m1;
  logic [8:0]  seq_limit_m1;

  assign cfg_change = (cfg_max_frame != max_frame) | (cfg_quantum_unit != quantum_unit)
                    | (cfg_open_limit != open_limit) | (cfg_seq_frame_limit != seq_limit);
  assign frame_units = max_frame[11:4];
  assign max_frame_m1 = 11'(max_frame - 12'd1);
  assign seq_limit_m1 = seq_limit - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_frame <= 12'd2048;
      quantum_unit <= 12'd2048;
      open_limit <= 2'd3;
      seq_limit <= 9'd256;
    end else begin
      max_frame <= cfg_max_frame;
      quantum_unit <= cfg_quantum_unit;
      open_limit <= cfg_open_limit;
      seq_limit <= cfg_seq_frame_limit;
    end
  end

  // registers
  logic             head_valid;
  logic             next_held;
  logic             next_ready;
  logic             tail_valid;
  logic [XID_W-1:0] head_xid;
  logic [XID_W-1:0] next_xid;
  logic [XID_W-1:0] tail_xid;
  context_t         head;
  context_t         next;
  context_t         tail;
  logic             read_waiting;
  logic [1:0]       park_close;
  logic             park_error;
  logic             park_kind;

  logic             write_valid;
  logic [XID_W-1:0] write_xid;
  context_t         write_data;

  logic [5:0]       credit_top;
  logic [5:0]       decided;

  // head extras: effective deficit, frame end at max_frame, exchange end
  logic             extra_ok;
  logic             extra_from_next;
  logic             extra_request;
  logic [11:0]      extra_deficit;
  logic [20:0]      extra_frame_end;
  logic [20:0]      extra_end;
  logic [11:0]      near_deficit;
  logic [20:0]      near_frame_end;
  logic [20:0]      near_end;

  // flags for the head's next frame
  logic                        flags_ok;
  logic                        flag_final;
  logic                        flag_last;
  logic                        flag_covers_one;
  logic                        flag_covers_two;
  logic [11:0]                 flag_length;
  logic [10:0]                 flag_length_m1;
  logic [CHUNKS_PER_PORT-1:0]  flag_cover;
  logic [CHUNKS_PER_PORT-1:0]  flag_bad;

  // ops on every copy
  logic     op_head;
  logic     op_next;
  logic     op_tail;
  logic     op_write;
  context_t head_op;
  context_t next_op;
  context_t tail_op;
  context_t write_op;

  assign op_head = op_valid & head_valid & (op_xid == head_xid);
  assign op_next = op_valid & next_held & (op_xid == next_xid);
  assign op_tail = op_valid & tail_valid & (op_xid == tail_xid);
  assign op_write = op_valid & write_valid & (op_xid == write_xid);
  assign head_op = apply_op(head, op_head, op_close, op_error, op_kind);
  assign next_op = apply_op(next, op_next, op_close, op_error, op_kind);
  assign tail_op = apply_op(tail, op_tail, op_close, op_error, op_kind);
  assign write_op = apply_op(write_data, op_write, op_close, op_error, op_kind);

  // copies in lists of one and two
  logic next_is_head;
  logic tail_is_head;
  logic tail_is_next;
  logic pending;

  assign next_is_head = next_held & (next_xid == head_xid);
  assign tail_is_head = tail_valid & (tail_xid == head_xid);
  assign tail_is_next = next_held & tail_valid & (tail_xid == next_xid);
  assign pending = next_held & !next_ready;

  // decision
  logic        new_visit;
  logic        open_ok;
  logic        staged;
  logic        eligible;
  logic        credit_free;
  logic        slot_usable;
  logic        continuing;
  logic        decide;
  logic        send;
  logic        remove_error;
  logic        remove;
  logic        advance;
  logic        move;
  logic        list_empties;
  logic [11:0] head_deficit;
  logic [20:0] head_frame_end;
  logic [20:0] head_end;

  assign head_deficit = extra_from_next ? near_deficit : extra_deficit;
  assign head_frame_end = extra_from_next ? near_frame_end : extra_frame_end;
  assign head_end = extra_from_next ? near_end : extra_end;

  assign new_visit = head.state == STATE_ACTIVE;
  assign open_ok = !new_visit | (head.open < open_limit);
  assign staged = (flag_cover != '0) & (flag_bad == '0);
  assign eligible = open_ok & staged & !head.error;
  assign credit_free = (credit != 6'd0) | (rrdy_inc != 2'd0);
  assign slot_usable = slot & port_enable & credit_free & fi_ready & head_valid & next_ready & flags_ok;
  assign continuing = eligible & !flag_last;

  // a decision that can write or report needs room for it
  assign decide = slot_usable & (continuing | (wr_ready & !(head.error & left_valid)));
  assign send = decide & eligible;
  assign remove_error = decide & head.error;
  assign remove = remove_error | (send & flag_last & flag_final);
  assign advance = decide & !head.error & (!eligible | (flag_last & !flag_final));
  assign move = remove | advance;
  assign list_empties = remove & next_is_head;

  // head after its frame, or after leaving with error
  context_t    head_sent;
  context_t    head_decided;
  context_t    head_decided_op;
  logic [7:0]  frame_seq_id;
  logic [7:0]  frame_seq_cnt;
  logic [11:0] deficit_after;
  logic [11:0] deficit_carried;

  assign frame_seq_id = new_visit ? head.seq_id + 8'd1 : head.seq_id;
  assign frame_seq_cnt = new_visit ? 8'd0 : head.seq_cnt;
  assign deficit_after = flag_covers_one ? extra_deficit - {4'b0, frame_units} : 12'd0;
  assign deficit_carried = flag_covers_two ? {4'b0, frame_units - 8'd1} : deficit_after;

  always_comb begin
    head_sent = head;
    head_sent.ro = head.ro + RO_W'(flag_length);
    head_sent.remaining = head.remaining - REMAIN_W'(flag_length);
    head_sent.deficit = DEFICIT_W'(flag_last ? deficit_carried : deficit_after);
    head_sent.seq_id = frame_seq_id;
    head_sent.seq_cnt = frame_seq_cnt + 8'd1;
    head_sent.open = head.open + {1'b0, new_visit};
    head_sent.state = STATE_IN_VISIT;
    if (flag_last) begin
      head_sent.state = flag_final ? STATE_DRAINING : STATE_ACTIVE;
    end
  end

  always_comb begin
    head_decided = head;
    if (send) begin
      head_decided = head_sent;
    end
    if (remove_error) begin
      head_decided.state = STATE_DRAINING;
    end
  end

  assign head_decided_op = apply_op(head_decided, op_head, op_close, op_error, op_kind);

  // Speculative read of the next's successor in the slot, or the retry of a
  // pending read. A pending next that is the head (lists of one and two) is
  // always the tail as well, so the tail is the only register copy needed.
  logic copy_tail;
  logic copy_write;
  logic copy_any;
  logic capture_store;
  logic capture;
  logic spec_read;
  logic [XID_W-1:0] pending_xid_new;

  assign copy_tail = pending & tail_valid & (next_xid == tail_xid);
  assign copy_write = pending & write_valid & (next_xid == write_xid);
  assign copy_any = copy_tail | copy_write;
  assign capture_store = pending & read_waiting & !copy_any;
  assign capture = copy_any | capture_store;

  assign spec_read = slot & head_valid & next_ready;
  assign rd_valid = spec_read | (pending & !read_waiting & !copy_any);
  assign rd_xid = pending ? next_xid : next.link;
  assign pending_xid_new = (remove & tail_is_next) ? next_xid : next.link;

  // captured next: a register copy already has every update; store data gets the parked ones
  context_t fetched;
  context_t next_captured;

  always_comb begin
    fetched = rd_data;
    fetched.open = rd_data.open - park_close;
    if (park_error && !rd_data.error) begin
      fetched.error = 1'b1;
      fetched.seq_cnt[0] = park_kind;
    end
    fetched = apply_op(fetched, op_next, op_close, op_error, op_kind);
    if (copy_tail) begin
      next_captured = tail_op;
    end else if (copy_write) begin
      next_captured = write_op;
    end else begin
      next_captured = fetched;
    end
  end

  // Insertion in the off cycle, also while the next is pending. A head that
  // moves in every slot leaves the next pending in every off cycle, and an
  // insertion that waited for it would never be taken.
  logic     insert;
  logic     insert_empty;
  context_t inserted;

  assign ins_ready = !slot & wr_ready;
  assign insert = ins_valid & ins_ready;
  assign insert_empty = insert & !head_valid;

  always_comb begin
    inserted = ins_ctx;
    inserted.link = head_valid ? head_xid : ins_xid;
  end

  // next state of the list registers
  logic             head_valid_next;
  logic             next_held_next;
  logic             next_ready_next;
  logic             tail_valid_next;
  logic [XID_W-1:0] head_xid_next;
  logic [XID_W-1:0] next_xid_next;
  logic [XID_W-1:0] tail_xid_next;
  context_t         head_next;
  context_t         next_next;
  context_t         tail_next;
  logic             read_waiting_next;
  logic             write_valid_next;
  logic [XID_W-1:0] write_xid_next;
  context_t         write_data_next;

  always_comb begin
    head_valid_next = head_valid;
    next_held_next = next_held;
    next_ready_next = next_ready;
    tail_valid_next = tail_valid;
    head_xid_next = head_xid;
    next_xid_next = next_xid;
    tail_xid_next = tail_xid;
    head_next = head_op;
    next_next = next_op;
    tail_next = tail_op;
    read_waiting_next = 1'b0;
    write_valid_next = 1'b0;
    write_xid_next = tail_xid;
    write_data_next = tail_op;

    // a frame that keeps the visit going
    if (send && !flag_last) begin
      head_next = head_decided_op;
      if (next_is_head) begin
        next_next = head_decided_op;
      end
      if (tail_is_head) begin
        tail_next = head_decided_op;
      end
    end

    // head moves on or leaves
    if (move) begin
      if (list_empties) begin
        head_valid_next = 1'b0;
        next_held_next = 1'b0;
        next_ready_next = 1'b0;
        tail_valid_next = 1'b0;
      end else begin
        head_xid_next = next_xid;
        head_next = next_is_head ? head_decided_op : next_op;
        next_xid_next = pending_xid_new;
        next_ready_next = 1'b0;
        read_waiting_next = spec_read & rd_grant & (pending_xid_new == next.link);
      end
      if (advance) begin
        tail_xid_next = head_xid;
        tail_next = head_decided_op;
        write_valid_next = !tail_is_head & !tail_is_next;
      end
      if (remove) begin
        tail_next.link = next_xid;
        if (tail_is_next) begin
          head_next.link = next_xid;
        end
        write_valid_next = 1'b1;
        write_xid_next = head_xid;
        write_data_next = head_decided_op;
      end
    end

    // next captured from a register copy or the store
    if (pending && !read_waiting && !copy_any && rd_grant) begin
      read_waiting_next = 1'b1;
    end
    if (capture) begin
      next_next = next_captured;
      next_ready_next = 1'b1;
      read_waiting_next = 1'b0;
    end

    // insertion between tail and head
    if (insert) begin
      if (!head_valid) begin
        head_valid_next = 1'b1;
        next_held_next = 1'b1;
        next_ready_next = 1'b1;
        tail_valid_next = 1'b1;
        head_xid_next = ins_xid;
        next_xid_next = ins_xid;
        tail_xid_next = ins_xid;
        head_next = inserted;
        next_next = inserted;
        tail_next = inserted;
      end else begin
        if (tail_is_head) begin
          head_next.link = ins_xid;
        end
        if (tail_is_next) begin
          next_next.link = ins_xid;
        end
        if (next_is_head) begin
          next_xid_next = ins_xid;
          next_next = inserted;
        end
        tail_xid_next = ins_xid;
        tail_next = inserted;
        write_valid_next = !tail_is_head & !tail_is_next;
        write_data_next.link = ins_xid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_held <= 1'b0;
      next_ready <= 1'b0;
      tail_valid <= 1'b0;
      read_waiting <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_held <= next_held_next;
      next_ready <= next_ready_next;
      tail_valid <= tail_valid_next;
      read_waiting <= read_waiting_next;
      write_valid <= write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_xid <= head_xid_next;
    next_xid <= next_xid_next;
    tail_xid <= tail_xid_next;
    head <= head_next;
    next <= next_next;
    tail <= tail_next;
    write_xid <= write_xid_next;
    write_data <= write_data_next;
  end

  // updates that reach a pending next before its data
  always_ff @(posedge clk) begin
    if (!rst_n || move || capture) begin
      park_close <= 2'd0;
      park_error <= 1'b0;
      park_kind <= 1'b0;
    end else if (pending && op_next) begin
      park_close <= park_close + {1'b0, op_close};
      if (op_error && !park_error) begin
        park_error <= 1'b1;
        park_kind <= op_kind;
      end
    end
  end

  assign wr_valid = write_valid;
  assign wr_xid = write_xid;
  assign wr_data = write_op;

  // extras computed from the next register, or from the head when asked
  logic                 near_active;
  logic [3:0]           near_weight;
  logic [DEFICIT_W-1:0] near_base_deficit;
  logic [RO_W-1:0]      near_ro;
  logic [REMAIN_W-1:0]  near_remaining;
  logic [11:0]          quantum;

  assign near_active = extra_request ? new_visit : (next.state == STATE_ACTIVE);
  assign near_weight = extra_request ? head.weight : next.weight;
  assign near_base_deficit = extra_request ? head.deficit : next.deficit;
  assign near_ro = extra_request ? head.ro : next.ro;
  assign near_remaining = extra_request ? head.remaining : next.remaining;
  assign quantum = 12'(near_weight * quantum_unit[11:4]);

  always_ff @(posedge clk) begin
    near_deficit <= near_active ? {1'b0, near_base_deficit} + quantum : {1'b0, near_base_deficit};
    near_frame_end <= {1'b0, near_ro} + {9'b0, max_frame};
    near_end <= {1'b0, near_ro} + near_remaining;
  end

  logic head_changes;

  assign head_changes = move | (send & !flag_last) | insert_empty | cfg_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_ok <= 1'b0;
      extra_from_next <= 1'b0;
      extra_request <= 1'b0;
    end else if (cfg_change || insert_empty || (move && next_is_head && !list_empties)) begin
      extra_ok <= 1'b0;
      extra_from_next <= 1'b0;
      extra_request <= 1'b1;
    end else if (move) begin
      extra_ok <= 1'b0;
      extra_from_next <= !list_empties;
      extra_request <= 1'b0;
    end else if (send) begin
      extra_ok <= 1'b1;
      extra_from_next <= 1'b0;
      extra_request <= 1'b0;
    end else if (extra_request) begin
      extra_ok <= 1'b0;
      extra_from_next <= 1'b1;
      extra_request <= 1'b0;
    end else if (extra_from_next) begin
      extra_ok <= 1'b1;
      extra_from_next <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      extra_deficit <= deficit_after;
      extra_frame_end <= extra_frame_end + 21'(flag_length);
    end else if (extra_from_next) begin
      extra_deficit <= near_deficit;
      extra_frame_end <= near_frame_end;
      extra_end <= near_end;
    end
  end

  // head flags, one cycle ahead of the slot; the chunk compares are registered
  // here and reduced in the slot
  logic                        final_now;
  logic [11:0]                 length_now;
  logic [10:0]                 length_m1_now;
  logic                        covers_one_now;
  logic                        covers_two_now;
  logic                        covers_now;
  logic                        sequence_end_now;
  logic [CHUNKS_PER_PORT-1:0]  cover_now;
  logic [CHUNKS_PER_PORT-1:0]  bad_now;

  assign final_now = head.remaining <= {9'b0, max_frame};
  assign length_now = final_now ? head.remaining[11:0] : max_frame;
  assign length_m1_now = final_now ? 11'(head.remaining[11:0] - 12'd1) : max_frame_m1;
  assign covers_one_now = head_deficit >= {4'b0, frame_units};
  assign covers_two_now = head_deficit >= {3'b0, frame_units, 1'b0};
  assign covers_now = covers_two_now | ({5'b0, head_deficit, 4'b0} >= head.remaining);
  assign sequence_end_now = new_visit ? (seq_limit <= 9'd1) : ({1'b0, head.seq_cnt} >= seq_limit_m1);

  always_comb begin
    for (int k = 0; k < CHUNKS_PER_PORT; k++) begin
      logic mine;
      logic reaches;
      logic starts_inside;
      mine = chunk_valid[k] & (chunk_xid[k] == head_xid);
      reaches = sum_at_least({1'b0, chunk_off[k]}, {11'b0, chunk_len[k]}, head_frame_end)
              | sum_at_least({1'b0, chunk_off[k]}, {11'b0, chunk_len[k]}, head_end);
      starts_inside = {1'b0, chunk_off[k]} < head_frame_end;
      cover_now[k] = mine & reaches;
      bad_now[k] = mine & !(chunk_filled[k] & !chunk_error[k]) & starts_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_ok <= 1'b0;
    end else begin
      flags_ok <= head_valid & (extra_ok | extra_from_next) & !extra_request & !head_changes;
    end
  end

  always_ff @(posedge clk) begin
    flag_final <= final_now;
    flag_length <= length_now;
    flag_length_m1 <= length_m1_now;
    flag_covers_one <= covers_one_now;
    flag_covers_two <= covers_two_now;
    flag_last <= final_now | !covers_now | sequence_end_now;
    flag_cover <= cover_now;
    flag_bad <= bad_now;
  end

  // credit: one-cycle loop with the returns of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 6'd0;
      credit_top <= 6'd0;
    end else if (credit_reload) begin
      credit <= cfg_initial_credit;
      credit_top <= cfg_initial_credit;
    end else begin
      credit <= credit + {4'b0, rrdy_inc} - {5'b0, send};
    end
  end

  // decision record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      decided <= 6'd0;
    end else begin
      dec_valid <= send;
      decided <= decided + {5'b0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      dec_frame.xid <= head_xid;
      dec_frame.desc.oxid <= {head.oxid_high, head_xid};
      dec_frame.desc.seq_id <= frame_seq_id;
      dec_frame.desc.seq_cnt <= frame_seq_cnt;
      dec_frame.desc.ro <= head.ro;
      dec_frame.desc.length_m1 <= flag_length_m1;
      dec_frame.desc.last <= flag_last;
    end
  end

  // error head that left, for its suspended sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
    end else if (remove_error) begin
      left_valid <= 1'b1;
    end else if (left_ready) begin
      left_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (remove_error) begin
      left_xid <= head_xid;
      left_close <= head.state == STATE_IN_VISIT;
      left_mark <= decided;
    end
  end

  // held registers
  assign held_valid = {tail_valid, next_held, head_valid};
  assign held_pending = pending;
  assign held_xid = {tail_xid, next_xid, head_xid};
  assign held_ctx = {tail, next, head};

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credit <= credit_top)
        else $error("credit above the initial credit");
      assert (!(head_valid && next_ready && next_is_head && next != head))
        else $error("head and next hold one exchange with two values");
      assert (!(head_valid && tail_is_head && tail != head))
        else $error("head and tail hold one exchange with two values");
      assert (!(next_ready && tail_is_next && next != tail))
        else $error("next and tail hold one exchange with two values");
      assert (!(head_valid && head.state != STATE_ACTIVE && head.state != STATE_IN_VISIT))
        else $error("head is neither active nor in visit");
      assert (!(op_valid && op_close && ((op_head && head.open == 2'd0) || (op_tail && tail.open == 2'd0))))
        else $error("sequence close with no open sequence");
      assert (!(read_waiting && !rd_data_valid))
        else $error("next read data missing");
      assert (!(head_valid && !tail_valid))
        else $error("head without tail");
      assert (!(pending && next_xid == head_xid && !(tail_valid && tail_xid == head_xid)))
        else $error("pending next is the head but not the tail");
      assert (!(decide && !(extra_ok && !extra_from_next)))
        else $error("decision without the head's extras in their registers");
      assert (!(head_valid && extra_from_next && near_deficit > 12'd2047))
        else $error("deficit out of range");
    end
  end

endmodule
