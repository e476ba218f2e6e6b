// Payload prefetch: AXI4 read master, list walkers and chunk table
// Two walkers, one per port, stage the next visits of their port's exchanges into 512-byte
// chunks and take turns on the single AR register. Beats of live reads go through the chunk
// table to the payload buffer. The AR register and the outstanding-read flags sit in the AXI
// tracker, which only axi_rst_n resets.
module prefetch
  import tss_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n_sync,
  input  logic                axi_rst_n_sync,
  input  logic                scan_en,

  // AXI4 read master
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [4:0]          axi_arid,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [4:0]          axi_rid,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  // configuration
  input  logic [1:0][11:0]    cfg_quantum_unit,
  input  logic [1:0][11:0]    cfg_max_frame,
  input  logic [1:0][8:0]     cfg_seq_limit,
  input  logic [1:0]          limit_written,

  // decisions from the picker, held while a port restarts its staging
  input  logic [1:0]          dec_valid,
  input  frame_t [1:0]        dec_frame,
  output logic [1:0]          staging_hold,

  // chunk table
  output logic [31:0]         chunk_valid,
  output logic [31:0]         chunk_filled,
  output logic [31:0]         chunk_error,
  output logic [31:0][10:0]   chunk_xid,
  output logic [31:0][19:0]   chunk_off,
  output logic [31:0][9:0]    chunk_len,
  output logic [31:0][4:0]    chunk_word,

  // frees from frame issue
  input  logic [1:0]          free_valid,
  input  logic [1:0][4:0]     free_chunk,

  // payload reads granted to frame issue
  input  logic [1:0]          pb_rd_grant,
  input  logic [1:0][4:0]     pb_rd_chunk,
  input  logic [1:0][4:0]     pb_rd_word,

  // payload buffer write port
  output logic                pb_wr_valid,
  output logic [4:0]          pb_wr_chunk,
  output logic [3:0]          pb_wr_slot,
  output logic [255:0]        pb_wr_data,
  output logic                pb_wr_last,
  input  logic                pb_wr_ready,
  input  logic [31:0]         pb_wr_landed,

  // context store read ports
  output logic [1:0]          ws_rd_valid,
  output logic [1:0][10:0]    ws_rd_xid,
  input  logic [1:0]          ws_rd_grant,
  input  logic [1:0]          ws_rd_data_valid,
  input  context_t [1:0]      ws_rd_data,

  // picker registers
  input  logic [1:0][2:0]     held_valid,
  input  logic [1:0]          held_pending,
  input  logic [1:0][2:0][10:0] held_xid,
  input  context_t [1:0][2:0] held_ctx,

  // read errors
  output logic                rd_error_valid,
  output logic [10:0]         rd_error_xid,
  input  logic                rd_error_ready
);

  // AXI tracker
  logic         ar_load_valid;
  logic         ar_load_ready;
  logic [4:0]   ar_load_id;
  logic [39:0]  ar_load_addr;
  logic [3:0]   ar_load_len;
  logic [31:0]  read_outstanding;
  logic [31:0]  read_cut;
  logic         beat_valid;
  logic [4:0]   beat_id;
  logic         beat_error;
  logic         beat_last;
  logic [255:0] beat_data;

  axi_read_master u_axi_read_master (
    .clk              (clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .axi_rst_n_sync   (axi_rst_n_sync),
    .scan_en          (scan_en),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .ar_load_valid    (ar_load_valid),
    .ar_load_ready    (ar_load_ready),
    .ar_load_id       (ar_load_id),
    .ar_load_addr     (ar_load_addr),
    .ar_load_len      (ar_load_len),
    .read_outstanding (read_outstanding),
    .read_cut         (read_cut),
    .beat_valid       (beat_valid),
    .beat_id          (beat_id),
    .beat_error       (beat_error),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .beat_room        (pb_wr_ready)
  );

  // walkers
  logic [1:0]           ar_req_valid;
  logic [1:0]           ar_req_open;
  logic [1:0]           ar_req_grant;
  logic [1:0][4:0]      ar_req_id;
  logic [1:0][39:0]     ar_req_addr;
  logic [1:0][3:0]      ar_req_len;
  logic [1:0][10:0]     walk_alloc_xid;
  logic [1:0][19:0]     walk_alloc_off;
  logic [1:0][9:0]      walk_alloc_len;
  logic [1:0][4:0]      walk_alloc_word;
  logic [1:0][3:0]      walk_alloc_slot;
  logic [1:0][15:0]     walk_alloc_clear_tail;
  logic [1:0]           release_valid;
  logic [1:0][10:0]     release_xid;
  logic [1:0][20:0]     release_ro;
  logic [1:0]           release_error;
  logic [1:0]           release_all;
  logic [31:0]          chunk_tail;
  logic [31:0]          chunk_free;

  for (genvar p = 0; p < 2; p++) begin : g_walker
    prefetch_walker #(
      .PORT (p)
    ) u_walker (
      .clk              (clk),
      .rst_n            (core_rst_n_sync),
      .scan_en          (scan_en),
      .cfg_quantum_unit (cfg_quantum_unit[p]),
      .cfg_max_frame    (cfg_max_frame[p]),
      .cfg_seq_limit    (cfg_seq_limit[p]),
      .limit_written    (limit_written[p]),
      .dec_valid        (dec_valid[p]),
      .dec_frame        (dec_frame[p]),
      .pb_rd_grant      (pb_rd_grant[p]),
      .staging_hold     (staging_hold[p]),
      .held_valid       (held_valid[p]),
      .held_pending     (held_pending[p]),
      .held_xid         (held_xid[p]),
      .held_ctx         (held_ctx[p]),
      .ws_rd_valid      (ws_rd_valid[p]),
      .ws_rd_xid        (ws_rd_xid[p]),
      .ws_rd_grant      (ws_rd_grant[p]),
      .ws_rd_data_valid (ws_rd_data_valid[p]),
      .ws_rd_data       (ws_rd_data[p]),
      .part_tail        (chunk_tail[p*16 +: 16]),
      .part_xid         (chunk_xid[p*16 +: 16]),
      .part_off         (chunk_off[p*16 +: 16]),
      .part_len         (chunk_len[p*16 +: 16]),
      .part_free        (chunk_free[p*16 +: 16]),
      .part_outstanding (read_outstanding[p*16 +: 16]),
      .release_valid    (release_valid[p]),
      .release_xid      (release_xid[p]),
      .release_ro       (release_ro[p]),
      .release_error    (release_error[p]),
      .release_all      (release_all[p]),
      .ar_req_valid     (ar_req_valid[p]),
      .ar_req_open      (ar_req_open[p]),
      .ar_req_grant     (ar_req_grant[p]),
      .ar_req_id        (ar_req_id[p]),
      .ar_req_addr      (ar_req_addr[p]),
      .ar_req_len       (ar_req_len[p]),
      .alloc_xid        (walk_alloc_xid[p]),
      .alloc_off        (walk_alloc_off[p]),
      .alloc_len        (walk_alloc_len[p]),
      .alloc_word       (walk_alloc_word[p]),
      .alloc_slot       (walk_alloc_slot[p]),
      .alloc_clear_tail (walk_alloc_clear_tail[p])
    );
  end

  // AR arbitration, the other port first after every load
  logic ar_turn_q;
  logic ar_select;

  assign ar_select = ar_req_valid[1] && (!ar_req_valid[0] || ar_turn_q);
  assign ar_load_valid = |ar_req_valid;
  assign ar_req_grant[0] = ar_load_ready && ar_req_valid[0] && !ar_select;
  assign ar_req_grant[1] = ar_load_ready && ar_select;
  assign ar_load_id = ar_req_id[ar_select];
  assign ar_load_addr = ar_req_addr[ar_select];
  assign ar_load_len = ar_req_len[ar_select];

  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      ar_turn_q <= 1'b0;
    end else if (ar_load_valid && ar_load_ready) begin
      ar_turn_q <= !ar_select;
    end
  end

  // chunk table
  logic [31:0] alloc_clear_tail;
  logic [31:0] alloc_open;

  // Chunks that a read can take this cycle, for the chunk table's fill slot gates. They come
  // from the walkers' registers without the abort and the AR turn, and each walker's request
  // names a chunk of its own port.
  assign alloc_open[15:0] = (ar_load_ready && ar_req_open[0]) ? 16'd1 << ar_req_id[0][3:0] : 16'd0;
  assign alloc_open[31:16] = (ar_load_ready && ar_req_open[1]) ? 16'd1 << ar_req_id[1][3:0] : 16'd0;

  always_comb begin
    alloc_clear_tail = 32'd0;
    if (ar_load_valid && ar_load_ready) begin
      alloc_clear_tail = ar_select ? {walk_alloc_clear_tail[1], 16'd0} : {16'd0, walk_alloc_clear_tail[0]};
    end
  end

  chunk_table u_chunk_table (
    .clk              (clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .alloc_valid      (ar_load_valid && ar_load_ready),
    .alloc_chunk      (ar_load_id),
    .alloc_xid        (walk_alloc_xid[ar_select]),
    .alloc_off        (walk_alloc_off[ar_select]),
    .alloc_len        (walk_alloc_len[ar_select]),
    .alloc_word       (walk_alloc_word[ar_select]),
    .alloc_slot       (walk_alloc_slot[ar_select]),
    .alloc_clear_tail (alloc_clear_tail),
    .alloc_open       (alloc_open),
    .release_valid    (release_valid),
    .release_xid      (release_xid),
    .release_ro       (release_ro),
    .release_error    (release_error),
    .release_all      (release_all),
    .free_valid       (free_valid),
    .free_chunk       (free_chunk),
    .read_grant       (pb_rd_grant),
    .read_chunk       (pb_rd_chunk),
    .read_word        (pb_rd_word),
    .read_cut         (read_cut),
    .beat_valid       (beat_valid),
    .beat_id          (beat_id),
    .beat_error       (beat_error),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .pb_wr_valid      (pb_wr_valid),
    .pb_wr_chunk      (pb_wr_chunk),
    .pb_wr_slot       (pb_wr_slot),
    .pb_wr_data       (pb_wr_data),
    .pb_wr_last       (pb_wr_last),
    .pb_wr_landed     (pb_wr_landed),
    .rd_error_valid   (rd_error_valid),
    .rd_error_xid     (rd_error_xid),
    .rd_error_ready   (rd_error_ready),
    .chunk_valid      (chunk_valid),
    .chunk_filled     (chunk_filled),
    .chunk_error      (chunk_error),
    .chunk_xid        (chunk_xid),
    .chunk_off        (chunk_off),
    .chunk_len        (chunk_len),
    .chunk_word       (chunk_word),
    .chunk_tail       (chunk_tail),
    .chunk_free       (chunk_free)
  );

endmodule
