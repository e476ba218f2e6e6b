// Payload buffer: four 256x128 banks holding 32 chunks of 512 bytes
// Host word w of chunk c sits in bank {w[1], w[0]} at row {c, w[4:2]}, so an AXI beat (slot k)
// writes the two banks {k[0], 0} and {k[0], 1} and consecutive words of a frame rotate over all
// four banks. Each bank takes one access per cycle. Frame issue reads go first, and the two halves
// of a beat are written as their banks come free, from a three-beat skid that lets rready be a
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
  output logic [31:0]         pb_wr_landed,

  // frame issue read ports
  input  logic [1:0]          pb_rd_valid,
  input  logic [1:0][4:0]     pb_rd_chunk,
  input  logic [1:0][4:0]     pb_rd_word,
  output logic [1:0]          pb_rd_grant,
  output logic [1:0][127:0]   pb_rd_data,
  output logic [1:0]          pb_rd_data_valid
);

  // Skid of three beats. Every beat enters the skid, so the chunk table's steering logic ends at
  // its registers. Beats complete in order, and a chunk's last beat lands only after every older
  // beat has been written. Any entry may write a half whose bank is free, oldest first.
  localparam int SKID = 3;

  logic [SKID-1:0][4:0]    entry_chunk_q;
  logic [SKID-1:0][3:0]    entry_slot_q;
  logic [SKID-1:0]         entry_last_q;
  logic [SKID-1:0][1:0]    entry_half_done_q;
  logic [SKID-1:0][255:0]  entry_data_q;
  logic [1:0]              head_q;
  logic [1:0]              tail_q;
  logic [1:0]              occupancy_q;
  logic [1:0]              head_age_q;

  function automatic logic [1:0] skid_index(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    return sum >= 3'(SKID) ? 2'(sum - 3'(SKID)) : sum[1:0];
  endfunction

  // write candidates in age order from the head
  logic [SKID-1:0]         candidate_valid;
  logic [SKID-1:0][4:0]    candidate_chunk;
  logic [SKID-1:0][3:0]    candidate_slot;
  logic [SKID-1:0]         candidate_last;
  logic [SKID-1:0][1:0]    candidate_half_done;
  logic [SKID-1:0][255:0]  candidate_data;

  // Each candidate's entry is computed once, in its own process: Verilator 5.046 with
  // --coverage-line miscompiles the function call when it sits inside every select.
  logic [SKID-1:0][1:0] candidate_entry;

  always_comb begin
    for (int c = 0; c < SKID; c++) begin
      candidate_entry[c] = skid_index(head_q, 2'(c));
    end
  end

  always_comb begin
    for (int c = 0; c < SKID; c++) begin
      candidate_valid[c] = 2'(c) < occupancy_q;
      candidate_chunk[c] = entry_chunk_q[candidate_entry[c]];
      candidate_slot[c] = entry_slot_q[candidate_entry[c]];
      candidate_last[c] = entry_last_q[candidate_entry[c]];
      candidate_half_done[c] = entry_half_done_q[candidate_entry[c]];
      candidate_data[c] = entry_data_q[candidate_entry[c]];
    end
  end

  // Bank arbitration. Both ports at full rate take 14.4 GB/s, which is 0.5625 AXI beats per
  // core cycle (two bank writes each) and 0.5625 word reads per port, so 2.25 of the 4 bank
  // accesses per cycle are used. Reads win a bank, alternating between the ports when they
  // meet, but the head beat takes its banks once it has waited two cycles. A head beat therefore
  // completes within three cycles, a read loses at most one cycle to the other port and one in
  // three cycles to the head beat, and neither side starves.
  logic [SKID-1:0][3:0] write_need;
  logic [3:0]           write_request;
  logic [3:0][1:0]      write_owner;
  logic                 write_urgent;
  logic [1:0][3:0]      read_request;
  logic [3:0]           write_grant;
  logic [1:0][3:0]      read_grant;
  logic                 read_turn_q;
  logic                 read_conflict;

  assign write_urgent = head_age_q >= 2'd2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < SKID; c++) begin
        write_need[c][b] = candidate_valid[c] && candidate_slot[c][0] == b[1] && !candidate_half_done[c][b[0]];
      end
      write_request[b] = 1'b0;
      write_owner[b] = 2'd0;
      for (int c = SKID - 1; c >= 0; c--) begin
        if (write_need[c][b]) begin
          write_request[b] = 1'b1;
          write_owner[b] = 2'(c);
        end
      end
      for (int p = 0; p < 2; p++) begin
        read_request[p][b] = pb_rd_valid[p] && pb_rd_word[p][1:0] == 2'(b);
      end
    end

    for (int b = 0; b < 4; b++) begin
      write_grant[b] = 1'b0;
      read_grant[0][b] = 1'b0;
      read_grant[1][b] = 1'b0;
      if (write_urgent && write_need[0][b]) begin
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

  // completion in age order
  logic [SKID-1:0][1:0] half_done_next;
  logic [SKID-1:0]      complete;
  logic [1:0]           pop_count;
  logic [1:0]           occupancy_next;
  logic [31:0]          landed;

  always_comb begin
    for (int c = 0; c < SKID; c++) begin
      half_done_next[c] = candidate_half_done[c];
      for (int h = 0; h < 2; h++) begin
        if (write_grant[{candidate_slot[c][0], 1'(h)}] && write_owner[{candidate_slot[c][0], 1'(h)}] == 2'(c)) begin
          half_done_next[c][h] = 1'b1;
        end
      end
      complete[c] = candidate_valid[c] && &half_done_next[c];
    end

    pop_count = 2'd0;
    landed = 32'd0;
    for (int c = 0; c < SKID; c++) begin
      if (2'(c) == pop_count && complete[c]) begin
        pop_count = pop_count + 2'd1;
        if (candidate_last[c]) begin
          landed[candidate_chunk[c]] = 1'b1;
        end
      end
    end
  end

  assign occupancy_next = occupancy_q - pop_count + {1'b0, pb_wr_valid};

  // rready for the next cycle may rise only while at most one beat stays, because two more
  // beats can reach the skid before a lowered rready takes effect.
  assign pb_wr_ready = occupancy_next <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      occupancy_q <= 2'd0;
      head_age_q <= 2'd0;
    end else begin
      occupancy_q <= occupancy_next;
      head_q <= skid_index(head_q, pop_count);

      if (pop_count != 2'd0 || occupancy_q == 2'd0) begin
        head_age_q <= 2'd0;
      end else if (head_age_q != 2'd3) begin
        head_age_q <= head_age_q + 2'd1;
      end

      if (pb_wr_valid) begin
        tail_q <= skid_index(tail_q, 2'd1);
      end
    end
  end

  for (genvar e = 0; e < SKID; e++) begin : g_entry
    logic         entry_clk;
    logic         entry_push;
    logic [255:0] data_q;

    assign entry_push = pb_wr_valid && tail_q == 2'(e);

    always_ff @(posedge clk) begin
      if (entry_push) begin
        entry_chunk_q[e] <= pb_wr_chunk;
        entry_slot_q[e] <= pb_wr_slot;
        entry_last_q[e] <= pb_wr_last;
        entry_half_done_q[e] <= 2'b00;
      end else begin
        for (int c = 0; c < SKID; c++) begin
          if (candidate_valid[c] && skid_index(head_q, 2'(c)) == 2'(e)) begin
            entry_half_done_q[e] <= half_done_next[c];
          end
        end
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_push),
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
      pb_wr_landed <= 32'd0;
    end else begin
      pb_wr_landed <= landed;
    end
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
        bank_addr_q[b] <= {candidate_chunk[write_owner[b]], candidate_slot[write_owner[b]][3:1]};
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
      bank_wdata_q[b] <= b[0] ? candidate_data[write_owner[b]][255:128] : candidate_data[write_owner[b]][127:0];
    end

    sram_256x128 u_bank (
      .clk          (clk),
      .test_enable  (scan_en),
      .clock_enable (bank_ce_q[b]),
      .ce           (bank_ce_q[b]),
      .we           (bank_we_q[b]),
      .addr         (bank_addr_q[b]),
      .wdata        (bank_wdata_q[b]),
      .rdata        (bank_rdata[b])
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
      assert (!(pb_wr_valid && occupancy_q == 2'd3 && pop_count == 2'd0))
        else $error("payload skid overflow");
    end
  end

endmodule
