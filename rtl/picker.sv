// Picker for both ports: the slot bit, the two port pickers and their shared
// read lane into the context store. Port 0 decides in even cycles and port 1 in
// odd ones. When both ports ask for a read, the port whose slot it is goes
// first, since its read is the one that keeps decisions back to back.
module picker
  import tss_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // configuration
  input  logic [PORTS-1:0][11:0]            cfg_quantum_unit,
  input  logic [PORTS-1:0][11:0]            cfg_max_frame,
  input  logic [PORTS-1:0][1:0]             cfg_open_limit,
  input  logic [PORTS-1:0][8:0]             cfg_seq_frame_limit,
  input  logic [PORTS-1:0][5:0]             cfg_initial_credit,
  output logic [PORTS-1:0][5:0]             credit,

  // credit return
  input  logic [PORTS-1:0][1:0]             rrdy_inc,
  input  logic [PORTS-1:0]                  port_enable,
  input  logic [PORTS-1:0]                  credit_reload,

  // frame issue
  output logic [PORTS-1:0]                  dec_valid,
  output frame_t [PORTS-1:0]                dec_frame,
  input  logic [PORTS-1:0]                  fi_ready,

  // chunk table
  input  logic [CHUNKS-1:0]                 chunk_valid,
  input  logic [CHUNKS-1:0]                 chunk_filled,
  input  logic [CHUNKS-1:0]                 chunk_error,
  input  logic [CHUNKS-1:0][XID_W-1:0]      chunk_xid,
  input  logic [CHUNKS-1:0][RO_W-1:0]       chunk_off,
  input  logic [CHUNKS-1:0][9:0]            chunk_len,

  // held registers: head, next, tail
  output logic [PORTS-1:0][2:0]             held_valid,
  output logic [PORTS-1:0]                  held_pending,
  output logic [PORTS-1:0][2:0][XID_W-1:0]  held_xid,
  output context_t [PORTS-1:0][2:0]         held_ctx,

  // list insertion
  input  logic [PORTS-1:0]                  ins_valid,
  output logic [PORTS-1:0]                  ins_ready,
  input  logic [XID_W-1:0]                  ins_xid,
  input  context_t                          ins_ctx,

  // updates of held exchanges
  input  logic                              op_valid,
  input  logic [XID_W-1:0]                  op_xid,
  input  logic                              op_close,
  input  logic                              op_error,
  input  logic                              op_kind,

  // error heads that left the list
  output logic [PORTS-1:0]                  left_valid,
  output logic [PORTS-1:0][XID_W-1:0]       left_xid,
  output logic [PORTS-1:0]                  left_close,
  output logic [PORTS-1:0][5:0]             left_mark,
  input  logic [PORTS-1:0]                  left_ready,

  // context store
  output logic                              pk_rd_valid,
  output logic [XID_W-1:0]                  pk_rd_xid,
  input  logic                              pk_rd_grant,
  input  logic                              pk_rd_data_valid,
  input  context_t                          pk_rd_data,
  output logic [PORTS-1:0]                  pk_wr_valid,
  output logic [PORTS-1:0][XID_W-1:0]       pk_wr_xid,
  output context_t [PORTS-1:0]              pk_wr_data,
  input  logic                              wr_ready
);

  logic slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  logic [PORTS-1:0]             port_slot;
  logic [PORTS-1:0]             read_valid;
  logic [PORTS-1:0][XID_W-1:0]  read_xid;
  logic [PORTS-1:0]             read_grant;
  logic [PORTS-1:0]             read_data_valid;
  logic                         read_port;
  logic                         data_port;

  assign port_slot[0] = !slot;
  assign port_slot[1] = slot;

  // shared read lane
  assign read_port = read_valid[slot] ? slot : !slot;
  assign pk_rd_valid = |read_valid;
  assign pk_rd_xid = read_xid[read_port];
  assign read_grant[0] = pk_rd_grant & !read_port;
  assign read_grant[1] = pk_rd_grant & read_port;

  always_ff @(posedge clk) begin
    data_port <= read_port;
  end

  assign read_data_valid[0] = pk_rd_data_valid & !data_port;
  assign read_data_valid[1] = pk_rd_data_valid & data_port;

  for (genvar p = 0; p < PORTS; p++) begin : port
    picker_port picker (
      .clk                 (clk),
      .rst_n               (rst_n),
      .slot                (port_slot[p]),
      .cfg_quantum_unit    (cfg_quantum_unit[p]),
      .cfg_max_frame       (cfg_max_frame[p]),
      .cfg_open_limit      (cfg_open_limit[p]),
      .cfg_seq_frame_limit (cfg_seq_frame_limit[p]),
      .cfg_initial_credit  (cfg_initial_credit[p]),
      .credit              (credit[p]),
      .rrdy_inc            (rrdy_inc[p]),
      .port_enable         (port_enable[p]),
      .credit_reload       (credit_reload[p]),
      .dec_valid           (dec_valid[p]),
      .dec_frame           (dec_frame[p]),
      .fi_ready            (fi_ready[p]),
      .chunk_valid         (chunk_valid[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_filled        (chunk_filled[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_error         (chunk_error[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_xid           (chunk_xid[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_off           (chunk_off[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .chunk_len           (chunk_len[p*CHUNKS_PER_PORT +: CHUNKS_PER_PORT]),
      .held_valid          (held_valid[p]),
      .held_pending        (held_pending[p]),
      .held_xid            (held_xid[p]),
      .held_ctx            (held_ctx[p]),
      .ins_valid           (ins_valid[p]),
      .ins_ready           (ins_ready[p]),
      .ins_xid             (ins_xid),
      .ins_ctx             (ins_ctx),
      .op_valid            (op_valid),
      .op_xid              (op_xid),
      .op_close            (op_close),
      .op_error            (op_error),
      .op_kind             (op_kind),
      .left_valid          (left_valid[p]),
      .left_xid            (left_xid[p]),
      .left_close          (left_close[p]),
      .left_mark           (left_mark[p]),
      .left_ready          (left_ready[p]),
      .rd_valid            (read_valid[p]),
      .rd_xid              (read_xid[p]),
      .rd_grant            (read_grant[p]),
      .rd_data_valid       (read_data_valid[p]),
      .rd_data             (pk_rd_data),
      .wr_valid            (pk_wr_valid[p]),
      .wr_xid              (pk_wr_xid[p]),
      .wr_data             (pk_wr_data[p]),
      .wr_ready            (wr_ready)
    );
  end

endmodule
