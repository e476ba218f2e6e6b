// Sequence closes, error marks and completion of draining exchanges.
// Requests are taken in turn into one request register. An exchange that the
// picker holds gets the update as an op, which the picker applies in the next
// cycle to every copy. Any other exchange is read through the store and written
// back in the cycle its data returns, and a draining exchange whose last
// sequence closes is written idle and completed. The sequence of an error head
// that left the list in mid-visit is closed only after every close record of
// frames decided before the removal has come in.
module context_update
  import tss_pkg::*;
#(
  parameter int LEFT_ENTRIES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // sequence closes from credit return
  input  logic [PORTS-1:0]                  close_valid,
  input  logic [PORTS-1:0][XID_W-1:0]       close_xid,
  input  logic [PORTS-1:0]                  close_last,
  input  logic [PORTS-1:0]                  close_error,
  output logic [PORTS-1:0]                  close_ready,

  // host read errors from prefetch
  input  logic                              rd_error_valid,
  input  logic [XID_W-1:0]                  rd_error_xid,
  output logic                              rd_error_ready,

  // error heads that left the list
  input  logic [PORTS-1:0]                  left_valid,
  input  logic [PORTS-1:0][XID_W-1:0]       left_xid,
  input  logic [PORTS-1:0]                  left_close,
  input  logic [PORTS-1:0][5:0]             left_mark,
  output logic [PORTS-1:0]                  left_ready,

  // picker registers and ops on them
  input  logic [PORTS-1:0][2:0]             held_valid,
  input  logic [PORTS-1:0][2:0][XID_W-1:0]  held_xid,
  output logic                              op_valid,
  output logic [XID_W-1:0]                  op_xid,
  output logic                              op_close,
  output logic                              op_error,
  output logic                              op_kind,

  // context store
  output logic                              cu_rd_valid,
  output logic [XID_W-1:0]                  cu_rd_xid,
  input  logic                              cu_rd_grant,
  input  logic                              cu_rd_data_valid,
  input  context_t                          u_rd_data,
  output logic                              cu_wr_valid,
  output logic [XID_W-1:0]                  cu_wr_xid,
  output context_t                          cu_wr_data,

  // completions
  output logic                              cpl_push_valid,
  output logic [63:0]                       cpl_push_data,
  input  logic                              cpl_push_ready
);

  localparam int SOURCES = 4;
  localparam int LEFT_W = $clog2(LEFT_ENTRIES);

  // close records seen per port
  logic [PORTS-1:0]      close_taken;
  logic [PORTS-1:0][5:0] close_count;

  // left heads waiting for their close records
  logic [LEFT_ENTRIES-1:0]             left_entry_valid;
  logic [LEFT_ENTRIES-1:0]             left_entry_due;
  logic [LEFT_ENTRIES-1:0]             left_entry_port;
  logic [LEFT_ENTRIES-1:0][XID_W-1:0]  left_entry_xid;
  logic [LEFT_ENTRIES-1:0]             left_entry_close;
  logic [LEFT_ENTRIES-1:0][5:0]        left_entry_mark;

  // request register
  logic             request_valid;
  logic [XID_W-1:0] request_xid;
  logic             request_close;
  logic             request_error;
  logic             request_kind;
  logic             request_done;
  logic             request_load;

  // read-modify-write in flight
  logic             flight_valid;
  logic [XID_W-1:0] flight_xid;
  logic             flight_close;
  logic             flight_error;
  logic             flight_kind;

  // source selection
  logic [SOURCES-1:0]     source_valid;
  logic [SOURCES-1:0]     source_pick;
  logic [SOURCES-1:0]     priority_mask;
  logic [LEFT_W-1:0]      left_due_index;
  logic                   left_due_any;
  logic [XID_W-1:0]       pick_xid;
  logic                   pick_close;
  logic                   pick_error;
  logic                   pick_kind;

  logic [PORTS-1:0] close_work;

  assign close_work = close_valid & (close_last | close_error);

  always_comb begin
    left_due_any = 1'b0;
    left_due_index = '0;
    for (int i = LEFT_ENTRIES - 1; i >= 0; i--) begin
      if (left_entry_valid[i] && left_entry_due[i]) begin
        left_due_any = 1'b1;
        left_due_index = LEFT_W'(i);
      end
    end
  end

  assign source_valid = {left_due_any, rd_error_valid, close_work[1], close_work[0]};

  // round robin, the mask holds the sources after the last one taken
  always_comb begin
    logic [SOURCES-1:0] masked;
    masked = source_valid & priority_mask;
    source_pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (source_valid[i]) begin
        source_pick = SOURCES'(1) << i;
      end
    end
    if (masked != '0) begin
      source_pick = '0;
      for (int i = SOURCES - 1; i >= 0; i--) begin
        if (masked[i]) begin
          source_pick = SOURCES'(1) << i;
        end
      end
    end
  end

  always_comb begin
    pick_xid = left_entry_xid[left_due_index];
    pick_close = left_entry_close[left_due_index];
    pick_error = 1'b0;
    pick_kind = 1'b0;
    if (source_pick[0]) begin
      pick_xid = close_xid[0];
      pick_close = close_last[0];
      pick_error = close_error[0];
      pick_kind = 1'b1;
    end
    if (source_pick[1]) begin
      pick_xid = close_xid[1];
      pick_close = close_last[1];
      pick_error = close_error[1];
      pick_kind = 1'b1;
    end
    if (source_pick[2]) begin
      pick_xid = rd_error_xid;
      pick_close = 1'b0;
      pick_error = 1'b1;
      pick_kind = 1'b0;
    end
  end

  // a request is served either as an op on the picker or by a granted read
  logic request_held;

  always_comb begin
    request_held = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 3; i++) begin
        if (held_valid[p][i] && held_xid[p][i] == request_xid) begin
          request_held = 1'b1;
        end
      end
    end
  end

  // The read is asked for before the held check is known; a grant that meets a
  // held exchange is not used, which keeps the check off the store's grant path.
  assign cu_rd_valid = request_valid & cpl_push_ready;
  assign cu_rd_xid = request_xid;
  assign request_done = request_valid & (request_held | cu_rd_grant);
  assign request_load = !request_valid | request_done;

  assign close_ready[0] = (close_valid[0] & !close_work[0]) | (request_load & source_pick[0]);
  assign close_ready[1] = (close_valid[1] & !close_work[1]) | (request_load & source_pick[1]);
  assign rd_error_ready = request_load & source_pick[2];
  assign close_taken = close_valid & close_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      priority_mask <= '1;
      flight_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= source_pick != '0;
      end
      if (request_load && source_pick != '0) begin
        priority_mask <= ~((source_pick << 1) - SOURCES'(1));
      end
      flight_valid <= request_valid & !request_held & cu_rd_grant;
      op_valid <= request_valid & request_held & (request_close | request_error);
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_xid <= pick_xid;
      request_close <= pick_close;
      request_error <= pick_error;
      request_kind <= pick_kind;
    end
    flight_xid <= request_xid;
    flight_close <= request_close;
    flight_error <= request_error;
    flight_kind <= request_kind;
    op_xid <= request_xid;
    op_close <= request_close;
    op_error <= request_error;
    op_kind <= request_kind;
  end

  // left heads and their marks
  logic [LEFT_W-1:0] left_free_index;
  logic              left_free_any;

  always_comb begin
    left_free_any = 1'b0;
    left_free_index = '0;
    for (int i = LEFT_ENTRIES - 1; i >= 0; i--) begin
      if (!left_entry_valid[i]) begin
        left_free_any = 1'b1;
        left_free_index = LEFT_W'(i);
      end
    end
  end

  // An entry is due once the port's close count has reached its mark. The
  // count runs at most 32 records behind the mark (the close queue depth), and
  // a removal that waited for a free entry can find it already past the mark,
  // so the test is on the sign of the 6-bit difference, not on equality.
  logic [LEFT_ENTRIES-1:0][5:0] left_behind;

  always_comb begin
    for (int i = 0; i < LEFT_ENTRIES; i++) begin
      left_behind[i] = close_count[left_entry_port[i]] - left_entry_mark[i];
    end
  end

  assign left_ready[0] = left_free_any;
  assign left_ready[1] = left_free_any & !left_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_entry_valid <= '0;
      left_entry_due <= '0;
      close_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (close_taken[p]) begin
          close_count[p] <= close_count[p] + 6'd1;
        end
      end
      for (int i = 0; i < LEFT_ENTRIES; i++) begin
        if (left_entry_valid[i] && !left_behind[i][5]) begin
          left_entry_due[i] <= 1'b1;
        end
      end
      if (request_load && source_pick[3]) begin
        left_entry_valid[left_due_index] <= 1'b0;
        left_entry_due[left_due_index] <= 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (left_valid[p] && left_ready[p]) begin
          left_entry_valid[left_free_index] <= 1'b1;
          left_entry_due[left_free_index] <= 1'b0;
        end
      end
    end
  end

  logic left_take;

  assign left_take = (left_valid[0] & left_ready[0]) | (left_valid[1] & left_ready[1]);

  for (genvar i = 0; i < LEFT_ENTRIES; i++) begin : g_left
    logic             left_clk;
    logic             port_q;
    logic [XID_W-1:0] xid_q;
    logic             close_q;
    logic [5:0]       mark_q;

    clock_gate u_left_gate (
      .clk         (clk),
      .enable      (left_take && left_free_index == LEFT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    // port 0 goes first, port 1 is ready only while port 0 is not valid
    always_ff @(posedge left_clk) begin
      port_q <= !left_valid[0];
      xid_q <= left_valid[0] ? left_xid[0] : left_xid[1];
      close_q <= left_valid[0] ? left_close[0] : left_close[1];
      mark_q <= left_valid[0] ? left_mark[0] : left_mark[1];
    end

    assign left_entry_port[i] = port_q;
    assign left_entry_xid[i] = xid_q;
    assign left_entry_close[i] = close_q;
    assign left_entry_mark[i] = mark_q;
  end

  // modify the context read back
  context_t    updated;
  logic        finished;
  completion_t completion;

  always_comb begin
    updated = u_rd_data;
    if (flight_close) begin
      updated.open = u_rd_data.open - 2'd1;
    end
    if (flight_error && !u_rd_data.error) begin
      updated.error = 1'b1;
      updated.seq_cnt[0] = flight_kind;
    end
  end

  assign finished = (updated.state == STATE_DRAINING) & (updated.open == 2'd0);

  always_comb begin
    completion = '0;
    completion.oxid = {updated.oxid_high, flight_xid};
    completion.port = updated.port;
    completion.seq_id = updated.seq_id;
    completion.bytes = {(updated.ro == '0) & (updated.remaining == '0), updated.ro};
    completion.status = CPL_DONE;
    if (updated.error) begin
      completion.status = updated.seq_cnt[0] ? CPL_LINK_RESET : CPL_READ_ERROR;
    end
  end

  // an idle context takes no update, since its exchange is gone
  assign cu_wr_valid = flight_valid & cu_rd_data_valid & (u_rd_data.state != STATE_IDLE);
  assign cu_wr_xid = flight_xid;
  assign cu_wr_data = finished ? '0 : updated;

  // the completion leaves from a register two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_push_valid <= 1'b0;
    end else begin
      cpl_push_valid <= cu_wr_valid & finished;
    end
  end

  always_ff @(posedge clk) begin
    cpl_push_data <= completion;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flight_valid && !cu_rd_data_valid))
        else $error("context_update read data missing");
      assert (!(cu_wr_valid && flight_close && u_rd_data.open == 2'd0))
        else $error("sequence close on an exchange with no open sequence");
      assert (!(left_valid[0] && left_ready[0] && left_valid[1] && left_ready[1]))
        else $error("two left heads taken in one cycle");
    end
  end

endmodule
