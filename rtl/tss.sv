// Symi-TSS transmit sequence scheduler, top level
module tss #(
  parameter int FIFO_DEPTH = 6,
  parameter int SCAN_CHAINS = 24
) (
  // clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,
  input  logic                   mac_clk,
  input  logic                   mac_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // read commands and completions
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [127:0]           cmd_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [63:0]            cpl_data,

  // AXI4 read master
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [4:0]             axi_arid,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [4:0]             axi_rid,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // MAC port 0
  output logic                   mac0_desc_valid,
  input  logic                   mac0_desc_ready,
  output logic [63:0]            mac0_desc_data,
  output logic                   mac0_data_valid,
  input  logic                   mac0_data_ready,
  output logic [127:0]           mac0_data,
  output logic                   mac0_data_last,
  output logic                   mac0_data_abort,
  input  logic                   mac0_rrdy,

  // MAC port 1
  output logic                   mac1_desc_valid,
  input  logic                   mac1_desc_ready,
  output logic [63:0]            mac1_desc_data,
  output logic                   mac1_data_valid,
  input  logic                   mac1_data_ready,
  output logic [127:0]           mac1_data,
  output logic                   mac1_data_last,
  output logic                   mac1_data_abort,
  input  logic                   mac1_rrdy,

  // register ring
  input  logic [15:0]            ring_in_data,
  input  logic                   ring_in_frame,
  output logic [15:0]            ring_out_data,
  output logic                   ring_out_frame,
  input  logic [5:0]             ring_node_id,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import tss_pkg::*;

  // Every domain's reset is synchronized in that domain and then used as a
  // synchronous reset. scan_mode is not used inside the block: resets are
  // synchronous and their synchronizers are scanned like any other register.
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic mac_rst_n_sync;
  logic ring_rst_n_sync;

  reset_sync core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync axi_reset (
    .clk       (core_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_rst_n_sync)
  );

  reset_sync mac_reset (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .rst_n_out (mac_rst_n_sync)
  );

  reset_sync ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_n_sync)
  );

  // configuration
  logic [PORTS-1:0][11:0] cfg_quantum_unit;
  logic [PORTS-1:0][11:0] cfg_max_frame;
  logic [PORTS-1:0][1:0]  cfg_open_limit;
  logic [PORTS-1:0][8:0]  cfg_seq_frame_limit;
  logic [PORTS-1:0][5:0]  cfg_initial_credit;
  logic [PORTS-1:0]       limit_written;
  logic [PORTS-1:0][5:0]  credit;
  logic                   core_reset_flag;

  // register access from the ring
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [7:0]  reg_req_addr;
  logic [15:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [15:0] reg_rsp_data;
  logic [1:0]  reg_rsp_status;

  // decisions
  logic [PORTS-1:0] dec_valid;
  frame_t [PORTS-1:0] dec_frame;
  logic [PORTS-1:0] fi_ready;
  logic [PORTS-1:0] staging_hold;

  // credit
  logic [PORTS-1:0][1:0] rrdy_inc;
  logic [PORTS-1:0]      port_enable;
  logic [PORTS-1:0]      credit_reload;

  // sequence closes
  logic [PORTS-1:0]            close_valid;
  logic [PORTS-1:0][XID_W-1:0] close_xid;
  logic [PORTS-1:0]            close_last;
  logic [PORTS-1:0]            close_error;
  logic [PORTS-1:0]            close_ready;

  // chunk table
  logic [CHUNKS-1:0]            chunk_valid;
  logic [CHUNKS-1:0]            chunk_filled;
  logic [CHUNKS-1:0]            chunk_error;
  logic [CHUNKS-1:0][XID_W-1:0] chunk_xid;
  logic [CHUNKS-1:0][RO_W-1:0]  chunk_off;
  logic [CHUNKS-1:0][9:0]       chunk_len;
  logic [CHUNKS-1:0][4:0]       chunk_word;
  logic [PORTS-1:0]             free_valid;
  logic [PORTS-1:0][CHUNK_W-1:0] free_chunk;

  // payload buffer
  logic                          pb_wr_valid;
  logic [CHUNK_W-1:0]            pb_wr_chunk;
  logic [3:0]                    pb_wr_slot;
  logic [255:0]                  pb_wr_data;
  logic                          pb_wr_last;
  logic                          pb_wr_ready;
  logic [CHUNKS-1:0]             pb_wr_landed;
  logic [PORTS-1:0]              pb_rd_valid;
  logic [PORTS-1:0][CHUNK_W-1:0] pb_rd_chunk;
  logic [PORTS-1:0][4:0]         pb_rd_word;
  logic [PORTS-1:0]              pb_rd_grant;
  logic [PORTS-1:0][127:0]       pb_rd_data;
  logic [PORTS-1:0]              pb_rd_data_valid;

  // picker registers seen by the walkers and context_update
  logic [PORTS-1:0][2:0]            held_valid;
  logic [PORTS-1:0]                 held_pending;
  logic [PORTS-1:0][2:0][XID_W-1:0] held_xid;
  context_t [PORTS-1:0][2:0]        held_ctx;

  // context store clients
  logic                        sweep_done;
  logic                        pk_rd_valid;
  logic [XID_W-1:0]            pk_rd_xid;
  logic                        pk_rd_grant;
  logic                        pk_rd_data_valid;
  context_t                    pk_rd_data;
  logic [PORTS-1:0]            pk_wr_valid;
  logic [PORTS-1:0][XID_W-1:0] pk_wr_xid;
  context_t [PORTS-1:0]        pk_wr_data;
  logic [PORTS-1:0]            ws_rd_valid;
  logic [PORTS-1:0][XID_W-1:0] ws_rd_xid;
  logic [PORTS-1:0]            ws_rd_grant;
  logic [PORTS-1:0]            ws_rd_data_valid;
  context_t [PORTS-1:0]        ws_rd_data;
  logic                        cu_rd_valid;
  logic [XID_W-1:0]            cu_rd_xid;
  logic                        cu_rd_grant;
  logic                        cu_rd_data_valid;
  logic                        in_rd_valid;
  logic [XID_W-1:0]            in_rd_xid;
  logic                        in_rd_grant;
  logic                        in_rd_data_valid;
  context_t                    u_rd_data;
  logic                        cu_wr_valid;
  logic [XID_W-1:0]            cu_wr_xid;
  context_t                    cu_wr_data;
  logic                        in_wr_valid;
  logic [XID_W-1:0]            in_wr_xid;
  context_t                    in_wr_data;
  logic                        wr_ready;

  // list insertion and removal
  logic [PORTS-1:0]            ins_valid;
  logic [PORTS-1:0]            ins_ready;
  logic [XID_W-1:0]            ins_xid;
  context_t                    ins_ctx;
  logic [PORTS-1:0]            left_valid;
  logic [PORTS-1:0][XID_W-1:0] left_xid;
  logic [PORTS-1:0]            left_close;
  logic [PORTS-1:0][5:0]       left_mark;
  logic [PORTS-1:0]            left_ready;
  logic                        op_valid;
  logic [XID_W-1:0]            op_xid;
  logic                        op_close;
  logic                        op_error;
  logic                        op_kind;

  // read errors and completions
  logic             rd_error_valid;
  logic [XID_W-1:0] rd_error_xid;
  logic             rd_error_ready;
  logic [1:0]       cpl_push_valid;
  logic [1:0][63:0] cpl_push_data;
  logic [1:0]       cpl_push_ready;

  // exchange intake
  intake u_intake (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .in_rd_valid      (in_rd_valid),
    .in_rd_xid        (in_rd_xid),
    .in_rd_grant      (in_rd_grant),
    .in_rd_data_valid (in_rd_data_valid),
    .u_rd_data        (u_rd_data),
    .in_wr_valid      (in_wr_valid),
    .in_wr_xid        (in_wr_xid),
    .in_wr_data       (in_wr_data),
    .ins_valid        (ins_valid),
    .ins_ready        (ins_ready),
    .ins_xid          (ins_xid),
    .ins_ctx          (ins_ctx),
    .cpl_push_valid   (cpl_push_valid[0]),
    .cpl_push_data    (cpl_push_data[0]),
    .cpl_push_ready   (cpl_push_ready[0])
  );

  // context store
  context_store u_ctx_store (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .pk_rd_valid      (pk_rd_valid),
    .pk_rd_xid        (pk_rd_xid),
    .pk_rd_grant      (pk_rd_grant),
    .pk_rd_data_valid (pk_rd_data_valid),
    .pk_rd_data       (pk_rd_data),
    .pk_wr_valid      (pk_wr_valid),
    .pk_wr_xid        (pk_wr_xid),
    .pk_wr_data       (pk_wr_data),
    .ws_rd_valid      (ws_rd_valid),
    .ws_rd_xid        (ws_rd_xid),
    .ws_rd_grant      (ws_rd_grant),
    .ws_rd_data_valid (ws_rd_data_valid),
    .ws_rd_data       (ws_rd_data),
    .cu_rd_valid      (cu_rd_valid),
    .cu_rd_xid        (cu_rd_xid),
    .cu_rd_grant      (cu_rd_grant),
    .cu_rd_data_valid (cu_rd_data_valid),
    .in_rd_valid      (in_rd_valid),
    .in_rd_xid        (in_rd_xid),
    .in_rd_grant      (in_rd_grant),
    .in_rd_data_valid (in_rd_data_valid),
    .u_rd_data        (u_rd_data),
    .cu_wr_valid      (cu_wr_valid),
    .cu_wr_xid        (cu_wr_xid),
    .cu_wr_data       (cu_wr_data),
    .in_wr_valid      (in_wr_valid),
    .in_wr_xid        (in_wr_xid),
    .in_wr_data       (in_wr_data),
    .wr_ready         (wr_ready)
  );

  // picker
  picker u_picker (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .cfg_quantum_unit    (cfg_quantum_unit),
    .cfg_max_frame       (cfg_max_frame),
    .cfg_open_limit      (cfg_open_limit),
    .cfg_seq_frame_limit (cfg_seq_frame_limit),
    .cfg_initial_credit  (cfg_initial_credit),
    .credit              (credit),
    .rrdy_inc            (rrdy_inc),
    .port_enable         (port_enable),
    .credit_reload       (credit_reload),
    .dec_valid           (dec_valid),
    .dec_frame           (dec_frame),
    .fi_ready            (fi_ready & ~staging_hold),
    .chunk_valid         (chunk_valid),
    .chunk_filled        (chunk_filled),
    .chunk_error         (chunk_error),
    .chunk_xid           (chunk_xid),
    .chunk_off           (chunk_off),
    .chunk_len           (chunk_len),
    .held_valid          (held_valid),
    .held_pending        (held_pending),
    .held_xid            (held_xid),
    .held_ctx            (held_ctx),
    .ins_valid           (ins_valid),
    .ins_ready           (ins_ready),
    .ins_xid             (ins_xid),
    .ins_ctx             (ins_ctx),
    .op_valid            (op_valid),
    .op_xid              (op_xid),
    .op_close            (op_close),
    .op_error            (op_error),
    .op_kind             (op_kind),
    .left_valid          (left_valid),
    .left_xid            (left_xid),
    .left_close          (left_close),
    .left_mark           (left_mark),
    .left_ready          (left_ready),
    .pk_rd_valid         (pk_rd_valid),
    .pk_rd_xid           (pk_rd_xid),
    .pk_rd_grant         (pk_rd_grant),
    .pk_rd_data_valid    (pk_rd_data_valid),
    .pk_rd_data          (pk_rd_data),
    .pk_wr_valid         (pk_wr_valid),
    .pk_wr_xid           (pk_wr_xid),
    .pk_wr_data          (pk_wr_data),
    .wr_ready            (wr_ready)
  );

  // sequence closes, error marks and completions of draining exchanges
  context_update u_ctx_update (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .close_valid      (close_valid),
    .close_xid        (close_xid),
    .close_last       (close_last),
    .close_error      (close_error),
    .close_ready      (close_ready),
    .rd_error_valid   (rd_error_valid),
    .rd_error_xid     (rd_error_xid),
    .rd_error_ready   (rd_error_ready),
    .left_valid       (left_valid),
    .left_xid         (left_xid),
    .left_close       (left_close),
    .left_mark        (left_mark),
    .left_ready       (left_ready),
    .held_valid       (held_valid),
    .held_xid         (held_xid),
    .op_valid         (op_valid),
    .op_xid           (op_xid),
    .op_close         (op_close),
    .op_error         (op_error),
    .op_kind          (op_kind),
    .cu_rd_valid      (cu_rd_valid),
    .cu_rd_xid        (cu_rd_xid),
    .cu_rd_grant      (cu_rd_grant),
    .cu_rd_data_valid (cu_rd_data_valid),
    .u_rd_data        (u_rd_data),
    .cu_wr_valid      (cu_wr_valid),
    .cu_wr_xid        (cu_wr_xid),
    .cu_wr_data       (cu_wr_data),
    .cpl_push_valid   (cpl_push_valid[1]),
    .cpl_push_data    (cpl_push_data[1]),
    .cpl_push_ready   (cpl_push_ready[1])
  );

  // completion queue
  completion_queue u_cpl_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .cpl_push_valid (cpl_push_valid),
    .cpl_push_data  (cpl_push_data),
    .cpl_push_ready (cpl_push_ready),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

  // prefetch and AXI read master
  prefetch u_prefetch (
    .clk              (core_clk),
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
    .cfg_quantum_unit (cfg_quantum_unit),
    .cfg_max_frame    (cfg_max_frame),
    .cfg_seq_limit    (cfg_seq_frame_limit),
    .limit_written    (limit_written),
    .dec_valid        (dec_valid),
    .dec_frame        (dec_frame),
    .staging_hold     (staging_hold),
    .chunk_valid      (chunk_valid),
    .chunk_filled     (chunk_filled),
    .chunk_error      (chunk_error),
    .chunk_xid        (chunk_xid),
    .chunk_off        (chunk_off),
    .chunk_len        (chunk_len),
    .chunk_word       (chunk_word),
    .free_valid       (free_valid),
    .free_chunk       (free_chunk),
    .pb_rd_grant      (pb_rd_grant),
    .pb_rd_chunk      (pb_rd_chunk),
    .pb_rd_word       (pb_rd_word),
    .pb_wr_valid      (pb_wr_valid),
    .pb_wr_chunk      (pb_wr_chunk),
    .pb_wr_slot       (pb_wr_slot),
    .pb_wr_data       (pb_wr_data),
    .pb_wr_last       (pb_wr_last),
    .pb_wr_ready      (pb_wr_ready),
    .pb_wr_landed     (pb_wr_landed),
    .ws_rd_valid      (ws_rd_valid),
    .ws_rd_xid        (ws_rd_xid),
    .ws_rd_grant      (ws_rd_grant),
    .ws_rd_data_valid (ws_rd_data_valid),
    .ws_rd_data       (ws_rd_data),
    .held_valid       (held_valid),
    .held_pending     (held_pending),
    .held_xid         (held_xid),
    .held_ctx         (held_ctx),
    .rd_error_valid   (rd_error_valid),
    .rd_error_xid     (rd_error_xid),
    .rd_error_ready   (rd_error_ready)
  );

  // payload buffer
  payload_buffer u_payload (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .pb_wr_valid      (pb_wr_valid),
    .pb_wr_chunk      (pb_wr_chunk),
    .pb_wr_slot       (pb_wr_slot),
    .pb_wr_data       (pb_wr_data),
    .pb_wr_last       (pb_wr_last),
    .pb_wr_ready      (pb_wr_ready),
    .pb_wr_landed     (pb_wr_landed),
    .pb_rd_valid      (pb_rd_valid),
    .pb_rd_chunk      (pb_rd_chunk),
    .pb_rd_word       (pb_rd_word),
    .pb_rd_grant      (pb_rd_grant),
    .pb_rd_data       (pb_rd_data),
    .pb_rd_data_valid (pb_rd_data_valid)
  );

  // MAC ports
  logic [PORTS-1:0]        mac_desc_valid;
  logic [PORTS-1:0]        mac_desc_ready;
  logic [PORTS-1:0][63:0]  mac_desc_data;
  logic [PORTS-1:0]        mac_data_valid;
  logic [PORTS-1:0]        mac_data_ready;
  logic [PORTS-1:0][127:0] mac_data;
  logic [PORTS-1:0]        mac_data_last;
  logic [PORTS-1:0]        mac_data_abort;
  logic [PORTS-1:0]        mac_rrdy;

  assign mac0_desc_valid = mac_desc_valid[0];
  assign mac0_desc_data = mac_desc_data[0];
  assign mac0_data_valid = mac_data_valid[0];
  assign mac0_data = mac_data[0];
  assign mac0_data_last = mac_data_last[0];
  assign mac0_data_abort = mac_data_abort[0];
  assign mac1_desc_valid = mac_desc_valid[1];
  assign mac1_desc_data = mac_desc_data[1];
  assign mac1_data_valid = mac_data_valid[1];
  assign mac1_data = mac_data[1];
  assign mac1_data_last = mac_data_last[1];
  assign mac1_data_abort = mac_data_abort[1];
  assign mac_desc_ready = {mac1_desc_ready, mac0_desc_ready};
  assign mac_data_ready = {mac1_data_ready, mac0_data_ready};
  assign mac_rrdy = {mac1_rrdy, mac0_rrdy};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic mac_in_reset;
    logic core_in_reset;
    logic mac_flush;
    logic desc_accept;
    logic desc_accept_old;
    logic desc_old_waiting;
    logic close_room;
    logic frame_read;

    frame_issue #(
      .PORT       (p),
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_issue (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n_sync),
      .mac_clk          (mac_clk),
      .mac_rst_n        (mac_rst_n_sync),
      .test_enable      (scan_en),
      .dec_valid        (dec_valid[p]),
      .dec_frame        (dec_frame[p]),
      .fi_ready         (fi_ready[p]),
      .close_room       (close_room),
      .chunk_valid      (chunk_valid[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_xid        (chunk_xid[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_off        (chunk_off[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_len        (chunk_len[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_word       (chunk_word[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .free_valid       (free_valid[p]),
      .free_chunk       (free_chunk[p]),
      .frame_read       (frame_read),
      .pb_rd_valid      (pb_rd_valid[p]),
      .pb_rd_chunk      (pb_rd_chunk[p]),
      .pb_rd_word       (pb_rd_word[p]),
      .pb_rd_grant      (pb_rd_grant[p]),
      .pb_rd_data_valid (pb_rd_data_valid[p]),
      .pb_rd_data       (pb_rd_data[p]),
      .mac_in_reset     (mac_in_reset),
      .core_in_reset    (core_in_reset),
      .mac_flush        (mac_flush),
      .desc_accept      (desc_accept),
      .desc_accept_old  (desc_accept_old),
      .desc_old_waiting (desc_old_waiting),
      .mac_desc_valid   (mac_desc_valid[p]),
      .mac_desc_ready   (mac_desc_ready[p]),
      .mac_desc_data    (mac_desc_data[p]),
      .mac_data_valid   (mac_data_valid[p]),
      .mac_data_ready   (mac_data_ready[p]),
      .mac_data         (mac_data[p]),
      .mac_data_last    (mac_data_last[p]),
      .mac_data_abort   (mac_data_abort[p])
    );

    credit_return u_credit (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n_sync),
      .mac_clk         (mac_clk),
      .mac_rst_n       (mac_rst_n_sync),
      .test_enable     (scan_en),
      .mac_in_reset    (mac_in_reset),
      .core_in_reset   (core_in_reset),
      .mac_flush       (mac_flush),
      .mac_rrdy        (mac_rrdy[p]),
      .desc_accept     (desc_accept),
      .desc_accept_old (desc_accept_old),
      .desc_old_waiting (desc_old_waiting),
      .dec_valid       (dec_valid[p]),
      .dec_xid         (dec_frame[p].xid),
      .dec_last        (dec_frame[p].desc.last),
      .frame_read      (frame_read),
      .rrdy_inc        (rrdy_inc[p]),
      .port_enable     (port_enable[p]),
      .credit_reload   (credit_reload[p]),
      .close_room      (close_room),
      .close_valid     (close_valid[p]),
      .close_xid       (close_xid[p]),
      .close_last      (close_last[p]),
      .close_error     (close_error[p]),
      .close_ready     (close_ready[p])
    );
  end

  // Completions are counted one cycle after they leave, so that the cpl_ready
  // input budget does not reach the counters' carry chains.
  logic       cpl_taken;
  logic       cpl_taken_port;
  logic [2:0] cpl_taken_status;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      cpl_taken <= 1'b0;
    end else begin
      cpl_taken <= cpl_valid && cpl_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    cpl_taken_port <= cpl_data[16];
    cpl_taken_status <= cpl_data[19:17];
  end

  // registers and the ring
  register_file u_registers (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .test_enable         (scan_en),
    .reg_req_valid       (reg_req_valid),
    .reg_req_write       (reg_req_write),
    .reg_req_addr        (reg_req_addr),
    .reg_req_wdata       (reg_req_wdata),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_data        (reg_rsp_data),
    .reg_rsp_status      (reg_rsp_status),
    .core_reset_flag     (core_reset_flag),
    .cfg_quantum_unit    (cfg_quantum_unit),
    .cfg_max_frame       (cfg_max_frame),
    .cfg_open_limit      (cfg_open_limit),
    .cfg_seq_frame_limit (cfg_seq_frame_limit),
    .cfg_initial_credit  (cfg_initial_credit),
    .limit_written       (limit_written),
    .sweep_done          (sweep_done),
    .port_enable         (port_enable),
    .credit              (credit),
    .dec_valid           (dec_valid),
    .cpl_push_valid      (cpl_taken),
    .cpl_push_ready      (1'b1),
    .cpl_push_port       (cpl_taken_port),
    .cpl_push_status     (cpl_taken_status)
  );

  ring_node u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n_sync),
    .ring_node_id    (ring_node_id),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_data    (reg_rsp_data),
    .reg_rsp_status  (reg_rsp_status),
    .core_reset_flag (core_reset_flag)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
