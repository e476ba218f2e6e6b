// Chunk table of the payload buffer
// Each of the 32 chunks is free, valid or dropping, and a valid chunk names its exchange, the
// relative offset and length of its bytes and the host word of its first byte. Beats of live
// reads are steered to the payload buffer by their ID, a chunk is filled when its last beat has
// been written, and frame issue frees it. A release (visit end or exchange error) drops the
// exchange's chunks at or beyond a relative offset, and the chunk holding that offset is cut
// there (visit end) or freed once its decided bytes have been read (exchange error). A staging
// restart drops every chunk of its port.
module chunk_table (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // allocation, written when the chunk's read enters the AR register
  input  logic                alloc_valid,
  input  logic [4:0]          alloc_chunk,
  input  logic [10:0]         alloc_xid,
  input  logic [19:0]         alloc_off,
  input  logic [9:0]          alloc_len,
  input  logic [4:0]          alloc_word,
  input  logic [3:0]          alloc_slot,
  input  logic [31:0]         alloc_clear_tail,
  input  logic [31:0]         alloc_open,

  // release per port
  input  logic [1:0]          release_valid,
  input  logic [1:0][10:0]    release_xid,
  input  logic [1:0][20:0]    release_ro,
  input  logic [1:0]          release_error,
  input  logic [1:0]          release_all,

  // frees from frame issue
  input  logic [1:0]          free_valid,
  input  logic [1:0][4:0]     free_chunk,

  // payload reads granted to frame issue
  input  logic [1:0]          read_grant,
  input  logic [1:0][4:0]     read_chunk,
  input  logic [1:0][4:0]     read_word,

  // reads cut by the AXI reset, and beats of live reads
  input  logic [31:0]         read_cut,
  input  logic                beat_valid,
  input  logic [4:0]          beat_id,
  input  logic                beat_error,
  input  logic                beat_last,
  input  logic [255:0]        beat_data,

  // payload buffer write port
  output logic                pb_wr_valid,
  output logic [4:0]          pb_wr_chunk,
  output logic [3:0]          pb_wr_slot,
  output logic [255:0]        pb_wr_data,
  output logic                pb_wr_last,
  input  logic [31:0]         pb_wr_landed,

  // read errors to context update
  output logic                rd_error_valid,
  output logic [10:0]         rd_error_xid,
  input  logic                rd_error_ready,

  // table
  output logic [31:0]         chunk_valid,
  output logic [31:0]         chunk_filled,
  output logic [31:0]         chunk_error,
  output logic [31:0][10:0]   chunk_xid,
  output logic [31:0][19:0]   chunk_off,
  output logic [31:0][9:0]    chunk_len,
  output logic [31:0][4:0]    chunk_word,
  output logic [31:0]         chunk_tail,
  output logic [31:0]         chunk_free
);

  localparam logic [1:0] CHUNK_FREE = 2'd0;
  localparam logic [1:0] CHUNK_VALID = 2'd1;
  localparam logic [1:0] CHUNK_DROPPING = 2'd2;

  logic [31:0][1:0] state_q;
  logic [31:0]      busy_q;
  logic [31:0]      filled_q;
  logic [31:0]      error_q;
  logic [31:0]      tail_q;
  logic [31:0]      report_q;
  logic [31:0][3:0] fill_slot_q;

  // beat steering
  logic       beat_chunk_valid;
  logic       beat_chunk_error;
  logic       beat_write;
  logic       beat_error_new;

  assign beat_chunk_valid = state_q[beat_id] == CHUNK_VALID;
  assign beat_chunk_error = error_q[beat_id];
  assign beat_write = beat_valid && beat_chunk_valid && !beat_chunk_error && !beat_error;
  assign beat_error_new = beat_valid && beat_chunk_valid && !beat_chunk_error && beat_error;

  assign pb_wr_valid = beat_write;
  assign pb_wr_chunk = beat_id;
  assign pb_wr_slot = fill_slot_q[beat_id];
  assign pb_wr_data = beat_data;
  assign pb_wr_last = beat_last;

  // read error reports
  logic        error_out_valid_q;
  logic [10:0] error_out_xid_q;
  logic        error_load;
  logic [4:0]  report_index;
  logic [31:0] report_take;

  // Chunks of the exchange already waiting in the output register are not reported again, so
  // an exchange gets one report per error and no late duplicate can reach a reused xid.
  logic [31:0] report_same;
  logic [31:0] report_ready;
  logic [31:0] report_cleared;
  logic        report_dropped;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      report_same[i] = error_out_valid_q && chunk_xid[i] == error_out_xid_q;
    end
  end

  assign report_ready = report_q & ~report_same & ~report_cleared;

  always_comb begin
    report_index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (report_ready[i]) begin
        report_index = 5'(i);
      end
    end
  end

  assign error_load = (!error_out_valid_q || rd_error_ready) && |report_ready;
  assign report_take = error_load ? (32'd1 << report_index) : 32'd0;

  // an error release also drops the report waiting here for its xid
  assign report_dropped = (release_valid[0] && release_error[0] && release_xid[0] == error_out_xid_q)
                        || (release_valid[1] && release_error[1] && release_xid[1] == error_out_xid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_out_valid_q <= 1'b0;
    end else if (error_load) begin
      error_out_valid_q <= 1'b1;
    end else if (rd_error_ready || report_dropped) begin
      error_out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      error_out_xid_q <= chunk_xid[report_index];
    end
  end

  assign rd_error_valid = error_out_valid_q;
  assign rd_error_xid = error_out_xid_q;

  // per-chunk state
  for (genvar i = 0; i < 32; i++) begin : g_chunk
    localparam int PORT = i / 16;

    logic        alloc;
    logic        xid_hit;
    logic        match;
    logic        report_clear;
    logic [21:0] distance;
    logic        off_at_or_beyond;
    logic        holds_ro;
    logic        drop;
    logic        trunc;
    logic        freed;
    logic        beat_here;
    logic        cut_error;
    logic        land;
    logic        busy_next;
    logic [9:0]  trunc_len;
    logic        read_here;
    logic [4:0]  read_position;
    logic        read_seen_q;
    logic [4:0]  read_top_q;
    logic [4:0]  end_position;
    logic        read_past;
    logic        holds_final;
    logic        cut;
    logic        final_free;
    logic        watch_q;
    logic [4:0]  watch_position_q;
    logic        watch_free;
    logic        release_free;
    logic        place_clk;
    logic        length_clk;
    logic        fill_clk;
    logic [3:0]  fill_q;
    logic [10:0] xid_q;
    logic [19:0] off_q;
    logic [9:0]  len_q;
    logic [4:0]  word_q;

    assign alloc = alloc_valid && alloc_chunk == 5'(i);
    assign xid_hit = xid_q == release_xid[PORT];
    assign match = release_valid[PORT] && state_q[i] == CHUNK_VALID && xid_hit;

    // An error release means the exchange's error is known, so its other reports still waiting,
    // here or in the output register, are dropped. They could otherwise reach context update
    // after the exchange has completed and mark a new exchange of the same xid.
    assign report_clear = release_valid[PORT] && release_error[PORT] && xid_hit;
    assign report_cleared[i] = report_clear;
    assign distance = {1'b0, release_ro[PORT]} - {2'b00, off_q};
    assign off_at_or_beyond = distance[21] || distance == 22'd0;
    assign holds_ro = distance[20:10] == 11'd0 && distance[9:0] < len_q;
    assign drop = (match && off_at_or_beyond) || (release_all[PORT] && state_q[i] == CHUNK_VALID);
    assign trunc = match && !off_at_or_beyond && holds_ro;
    assign trunc_len = distance[9:0];

    // A visit end cuts the chunk holding the new RO, so that the next visit's chunk starting
    // there never overlaps it. An error release can come long after the exchange's last
    // decision, when frame issue may already have looked up or read the beat that a cut would
    // make the chunk's last, so that chunk keeps its length and is freed here when the beat
    // holding the final RO's previous byte is read, or at once if it has been. Frame issue
    // reads a chunk's words in order, so the latest read word tells how far it got.
    assign read_here = (read_grant[0] && read_chunk[0] == 5'(i)) || (read_grant[1] && read_chunk[1] == 5'(i));
    assign read_position = (read_grant[0] && read_chunk[0] == 5'(i) ? read_word[0] : read_word[1]) - word_q;
    assign end_position = 5'((trunc_len - 10'd1) >> 4);
    assign read_past = (read_seen_q && read_top_q >= end_position) || (read_here && read_position >= end_position);
    assign cut = trunc && !release_error[PORT];
    assign holds_final = trunc && release_error[PORT];
    assign final_free = holds_final && read_past;
    assign watch_free = watch_q && read_here && read_position >= watch_position_q;
    assign release_free = final_free || watch_free;
    assign freed = (free_valid[0] && free_chunk[0] == 5'(i)) || (free_valid[1] && free_chunk[1] == 5'(i));
    assign beat_here = beat_valid && beat_id == 5'(i);

    // A read cut by the AXI reset ends as if its last beat had come with an error response.
    assign cut_error = read_cut[i] && state_q[i] == CHUNK_VALID && !error_q[i];
    assign land = (beat_here && beat_last && !beat_write) || read_cut[i] || pb_wr_landed[i];
    assign busy_next = busy_q[i] && !land;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[i] <= CHUNK_FREE;
        busy_q[i] <= 1'b0;
        filled_q[i] <= 1'b0;
        error_q[i] <= 1'b0;
        tail_q[i] <= 1'b0;
        report_q[i] <= 1'b0;
      end else if (alloc) begin
        state_q[i] <= CHUNK_VALID;
        busy_q[i] <= 1'b1;
        filled_q[i] <= 1'b0;
        error_q[i] <= 1'b0;
        tail_q[i] <= 1'b1;
        report_q[i] <= 1'b0;
      end else begin
        busy_q[i] <= busy_next;

        case (state_q[i])
          CHUNK_VALID: begin
            if (freed || release_free) begin
              state_q[i] <= CHUNK_FREE;
            end else if (drop) begin
              state_q[i] <= busy_next ? CHUNK_DROPPING : CHUNK_FREE;
            end
          end
          CHUNK_DROPPING: begin
            if (!busy_next) begin
              state_q[i] <= CHUNK_FREE;
            end
          end
          default: begin
          end
        endcase

        if (freed || drop || release_free) begin
          filled_q[i] <= 1'b0;
        end else if (land && state_q[i] == CHUNK_VALID) begin
          filled_q[i] <= 1'b1;
        end

        if ((beat_here && beat_error_new) || cut_error) begin
          error_q[i] <= 1'b1;
          report_q[i] <= !report_same[i] && !report_clear;
        end else if (report_take[i] || report_same[i] || report_clear) begin
          report_q[i] <= 1'b0;
        end

        if (cut) begin
          tail_q[i] <= 1'b1;
        end else if (alloc_clear_tail[i] || freed || drop || holds_final || watch_free) begin
          tail_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_seen_q <= 1'b0;
        watch_q <= 1'b0;
      end else if (alloc) begin
        read_seen_q <= 1'b0;
        watch_q <= 1'b0;
      end else begin
        if (read_here) begin
          read_seen_q <= 1'b1;
        end
        if (holds_final && !read_past) begin
          watch_q <= 1'b1;
        end else if (watch_free || freed) begin
          watch_q <= 1'b0;
        end
      end
      if (read_here) begin
        read_top_q <= read_position;
      end
      if (holds_final) begin
        watch_position_q <= end_position;
      end
    end

    // The gate opens on alloc_open, a superset of alloc that comes earlier, so the load
    // condition stays on the flops.
    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (alloc_open[i] || beat_here),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (alloc) begin
        fill_q <= alloc_slot;
      end else if (beat_here) begin
        fill_q <= fill_q + 4'd1;
      end
    end

    assign fill_slot_q[i] = fill_q;

    // exchange and offset change only at allocation, the length also at truncation
    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (alloc),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      xid_q <= alloc_xid;
      off_q <= alloc_off;
      word_q <= alloc_word;
    end

    clock_gate u_length_gate (
      .clk         (clk),
      .enable      (alloc || cut),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk) begin
      len_q <= alloc ? alloc_len : trunc_len;
    end

    assign chunk_valid[i] = state_q[i] == CHUNK_VALID;
    assign chunk_filled[i] = filled_q[i];
    assign chunk_error[i] = error_q[i];
    assign chunk_xid[i] = xid_q;
    assign chunk_off[i] = off_q;
    assign chunk_len[i] = len_q;
    assign chunk_word[i] = word_q;
    assign chunk_tail[i] = tail_q[i] && state_q[i] == CHUNK_VALID;
    assign chunk_free[i] = state_q[i] == CHUNK_FREE && !report_q[i];

    // checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (freed) begin
          assert (state_q[i] == CHUNK_VALID)
            else $error("chunk %0d freed twice or never allocated", i);
          assert (!busy_q[i] && filled_q[i])
            else $error("chunk %0d freed before its data landed", i);
          assert (!drop && !trunc && !watch_q)
            else $error("chunk %0d freed by frame issue while released", i);
        end
        if (alloc) begin
          assert (state_q[i] == CHUNK_FREE)
            else $error("chunk %0d allocated while in use", i);
          assert (alloc_open[i])
            else $error("chunk %0d allocated with its fill slot gate closed", i);
        end
        if (beat_here) begin
          assert (busy_q[i])
            else $error("beat for chunk %0d with no fill running", i);
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!free_valid[0] || !free_chunk[0][4])
        else $error("port 0 freed a port 1 chunk");
      assert (!free_valid[1] || free_chunk[1][4])
        else $error("port 1 freed a port 0 chunk");
      assert (!(free_valid[0] && free_valid[1] && free_chunk[0] == free_chunk[1]))
        else $error("chunk freed by both ports");
    end
  end

endmodule
