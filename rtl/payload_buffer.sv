// Payload buffer: four 256x128 banks holding 32 chunks of 512 bytes
// Host word w of chunk c sits in bank {w[1], w[0]} at row {c, w[4:2]}, so an AXI beat (slot k)
// writes the two banks {k[0], 0} and {k[0], 1} and consecutive words of a frame rotate over all
// four banks. Each bank takes one access per cycle. Frame issue reads go first, and the two halves
// of a beat are written as their banks come free, from a two-beat skid that lets rready be a
// register.
module payload_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // beats from the chunk table
  input  logic                pb_wr_valid,
  input  logic [4:0]          pb_wr_chunk,
  input  logic [3:0]          pb_wr_slot,
  input  logic [255:0]        pb_wr_data,
  input  logic                pb_wr_last,
  output logic                pb_wr_ready,
  output logic                pb_wr_done,
  output logic [4:0]          pb_wr_done_chunk,

  // frame issue read ports
  input  logic [1:0]          pb_rd_valid,
  input  logic [1:0][4:0]     pb_rd_chunk,
  input  logic [1:0][4:0]     pb_rd_word,
  output logic [1:0]          pb_rd_grant,
  output logic [1:0][127:0]   pb_rd_data,
  output logic [1:0]          pb_rd_data_valid
);

  // skid of two beats
  logic [1:0]         entry_valid_q;
  logic [1:0][4:0]    entry_chunk_q;
  logic [1:0][3:0]    entry_slot_q;
  logic [1:0]         entry_last_q;
  logic [1:0][1:0]    entry_half_done_q;
  logic [1:0][1:0]    entry_age_q;
  logic [1:0][255:0]  entry_data_q;
  logic               head_q;
  logic               tail_q;

  // write candidate: the skid head, or the incoming beat when the skid is empty
  logic         candidate_valid;
  logic         candidate_from_skid;
  logic [4:0]   candidate_chunk;
  logic [3:0]   candidate_slot;
  logic         candidate_last;
  logic [1:0]   candidate_half_done;
  logic [1:0]   candidate_age;
  logic [255:0] candidate_data;

  assign candidate_from_skid = entry_valid_q[head_q];
  assign candidate_valid = candidate_from_skid || pb_wr_valid;
  assign candidate_chunk = candidate_from_skid ? entry_chunk_q[head_q] : pb_wr_chunk;
  assign candidate_slot = candidate_from_skid ? entry_slot_q[head_q] : pb_wr_slot;
  assign candidate_last = candidate_from_skid ? entry_last_q[head_q] : pb_wr_last;
  assign candidate_half_done = candidate_from_skid ? entry_half_done_q[head_q] : 2'b00;
  assign candidate_age = candidate_from_skid ? entry_age_q[head_q] : 2'd0;
  assign candidate_data = candidate_from_skid ? entry_data_q[head_q] : pb_wr_data;

  // Bank arbitration. Full rate on both ports needs 2.25 of the 4 accesses per cycle: 32 bytes
  // of AXI data per core cycle at 14.4 GB/s is 0.5625 beats, two writes each, and each port
  // reads 0.5625 words per cycle. Reads win a bank, alternating between the ports when they
  // meet, but a beat half refused for two cycles takes its bank in the third. A write half
  // therefore waits at most three cycles at the skid head, a read loses at most one cycle to
  // the other port and one in three cycles to a write, and neither side starves.
  logic [3:0]       write_request;
  logic             write_urgent;
  logic [1:0][3:0]  read_request;
  logic [3:0]       write_grant;
  logic [1:0][3:0]  read_grant;
  logic             read_turn_q;
  logic             read_conflict;

  assign write_urgent = candidate_age >= 2'd2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_request[b] = candidate_valid && candidate_slot[0] == b[1] && !candidate_half_done[b[0]];
      for (int p = 0; p < 2; p++) begin
        read_request[p][b] = pb_rd_valid[p] && pb_rd_word[p][1:0] == 2'(b);
      end
    end

    for (int b = 0; b < 4; b++) begin
      write_grant[b] = 1'b0;
      read_grant[0][b] = 1'b0;
      read_grant[1][b] = 1'b0;
      if (write_request[b] && write_urgent) begin
        write_grant[b] = 1'b1;
      end else if (read_request[0][b] && read_request[1][b]) begin
        read_grant[read_turn_q][b] = 1'b1;
      end else if (read_request[0][b]) begin
        read_grant[0][b] = 1'b1;
      end else if (read_request[1][b]) begin
        read_grant[1][b] = 1'b1;
      end else if (write_request[b]) begin
        write_grant[b] = 1'b1;
      end
    end
  end

  assign read_conflict = pb_rd_valid[0] && pb_rd_valid[1] && pb_rd_word[0][1:0] == pb_rd_word[1][1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn_q <= 1'b0;
    end else if (read_conflict) begin
      read_turn_q <= !read_turn_q;
    end
  end

  assign pb_rd_grant[0] = |read_grant[0];
  assign pb_rd_grant[1] = |read_grant[1];

  // beat completion and skid update
  logic [1:0] half_done_next;
  logic       complete;
  logic       push;
  logic       pop;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  assign half_done_next = candidate_half_done | (candidate_slot[0] ? write_grant[3:2] : write_grant[1:0]);
  assign complete = candidate_valid && &half_done_next;
  assign pop = candidate_from_skid && complete;
  assign push = pb_wr_valid && (candidate_from_skid || !complete);
  assign occupancy = {1'b0, entry_valid_q[0]} + {1'b0, entry_valid_q[1]};
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  // rready for the next cycle may rise only when the skid will be empty, because two more
  // beats can then reach it before a lowered rready takes effect.
  assign pb_wr_ready = occupancy_next == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 2'b00;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q <= !head_q;
      end else if (candidate_from_skid) begin
        entry_half_done_q[head_q] <= half_done_next;
        entry_age_q[head_q] <= candidate_age == 2'd3 ? 2'd3 : candidate_age + 2'd1;
      end

      if (push) begin
        entry_valid_q[tail_q] <= 1'b1;
        entry_chunk_q[tail_q] <= pb_wr_chunk;
        entry_slot_q[tail_q] <= pb_wr_slot;
        entry_last_q[tail_q] <= pb_wr_last;
        entry_half_done_q[tail_q] <= candidate_from_skid ? 2'b00 : half_done_next;
        entry_age_q[tail_q] <= candidate_from_skid ? 2'd0 : 2'd1;
        tail_q <= !tail_q;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail_q == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= pb_wr_data;
    end

    assign entry_data_q[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_wr_done <= 1'b0;
    end else begin
      pb_wr_done <= complete && candidate_last;
    end
    pb_wr_done_chunk <= candidate_chunk;
  end

  // bank input registers and banks
  logic [3:0]        bank_ce_q;
  logic [3:0]        bank_we_q;
  logic [3:0][7:0]   bank_addr_q;
  logic [3:0][127:0] bank_wdata_q;
  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic wdata_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= write_grant[b] || read_grant[0][b] || read_grant[1][b];
        bank_we_q[b] <= write_grant[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_grant[b]) begin
        bank_addr_q[b] <= {candidate_chunk, candidate_slot[3:1]};
      end else if (read_grant[0][b]) begin
        bank_addr_q[b] <= {pb_rd_chunk[0], pb_rd_word[0][4:2]};
      end else if (read_grant[1][b]) begin
        bank_addr_q[b] <= {pb_rd_chunk[1], pb_rd_word[1][4:2]};
      end
    end

    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_grant[b]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      bank_wdata_q[b] <= b[0] ? candidate_data[255:128] : candidate_data[127:0];
    end

    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce_q[b]),
      .we    (bank_we_q[b]),
      .addr  (bank_addr_q[b]),
      .wdata (bank_wdata_q[b]),
      .rdata (bank_rdata[b])
    );
  end

  // read data, two cycles after the grant
  logic [1:0]      read_stage1_valid_q;
  logic [1:0][1:0] read_stage1_bank_q;
  logic [1:0]      read_stage2_valid_q;
  logic [1:0][1:0] read_stage2_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1_valid_q <= 2'b00;
      read_stage2_valid_q <= 2'b00;
    end else begin
      read_stage1_valid_q <= pb_rd_grant;
      read_stage2_valid_q <= read_stage1_valid_q;
    end
    read_stage1_bank_q[0] <= pb_rd_word[0][1:0];
    read_stage1_bank_q[1] <= pb_rd_word[1][1:0];
    read_stage2_bank_q <= read_stage1_bank_q;
  end

  for (genvar p = 0; p < 2; p++) begin : g_read
    assign pb_rd_data[p] = bank_rdata[read_stage2_bank_q[p]];
    assign pb_rd_data_valid[p] = read_stage2_valid_q[p];
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && entry_valid_q[tail_q] && !pop))
        else $error("payload skid overflow");
    end
  end

endmodule
