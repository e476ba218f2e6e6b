// Register ring node in ring_clk.
// Every word leaves one cycle after it arrives. For a packet whose header names this
// node, the access is taken at word 1 and carried to the register file over a
// four-phase request and answer handshake, and words 8 and 9 are replaced by the
// answer's data and status. The status is busy while the core is in reset or when the
// answer is not back by word 8; an answer that comes later is dropped.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  ring_node_id,

  // ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  // register access, answered in core_clk
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [7:0]  reg_req_addr,
  output logic [15:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [15:0] reg_rsp_data,
  input  logic [1:0]  reg_rsp_status,
  input  logic        core_reset_flag
);

  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_BAD = 2'd3;
  localparam logic [3:0] WORD_WRITE_DATA = 4'd1;
  localparam logic [3:0] WORD_RESPONSE_DATA = 4'd8;
  localparam logic [3:0] WORD_RESPONSE_STATUS = 4'd9;

  // crossings from core_clk
  logic answer_seen;
  logic core_in_reset;

  sync_bit answer_sync (
    .clk (clk),
    .d   (reg_rsp_valid),
    .q   (answer_seen)
  );

  sync_bit reset_sync_bit (
    .clk (clk),
    .d   (core_reset_flag),
    .q   (core_in_reset)
  );

  // packet position
  logic       packet_open;
  logic [3:0] position;
  logic [3:0] word;
  logic       matched;
  logic       header_write;
  logic [7:0] header_addr;
  logic       header_reserved;
  logic       ours;

  assign word = ring_in_frame ? 4'd0 : position;
  assign ours = packet_open && matched && !ring_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      position <= '0;
      matched <= 1'b0;
    end else if (ring_in_frame) begin
      packet_open <= 1'b1;
      position <= 4'd1;
      matched <= (ring_in_data[15:10] == ring_node_id);
    end else if (packet_open) begin
      packet_open <= (position != WORD_RESPONSE_STATUS);
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_frame) begin
      header_write <= ring_in_data[9];
      header_reserved <= ring_in_data[8];
      header_addr <= ring_in_data[7:0];
    end
  end

  // access of the open packet
  logic        access_wanted;
  logic [15:0] access_data;
  logic        answer_ready;
  logic [15:0] answer_data;
  logic [1:0]  answer_status;
  logic        local_bad;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN
  } handshake_t;

  handshake_t handshake;
  logic       request_current;
  logic       launch;

  assign local_bad = ours && (word == WORD_WRITE_DATA) && header_reserved;
  assign launch = access_wanted && (handshake != REQUEST) && !answer_seen && !core_in_reset && !ring_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_in_frame) begin
      access_wanted <= 1'b0;
    end else if (ours && (word == WORD_WRITE_DATA) && !header_reserved) begin
      access_wanted <= 1'b1;
    end else if (launch || (ours && (word == WORD_RESPONSE_DATA))) begin
      // an access not started by word 8 is dropped, so a busy answer never writes later
      access_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ours && (word == WORD_WRITE_DATA)) begin
      access_data <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= IDLE;
      reg_req_valid <= 1'b0;
      request_current <= 1'b0;
    end else begin
      if (launch) begin
        handshake <= REQUEST;
        reg_req_valid <= 1'b1;
      end else if (handshake == REQUEST) begin
        // a core reset cancels the request before the core leaves reset
        if (answer_seen || core_in_reset) begin
          handshake <= RETURN;
          reg_req_valid <= 1'b0;
        end
      end else if (!answer_seen) begin
        handshake <= IDLE;
      end
      if (ring_in_frame) begin
        request_current <= 1'b0;
      end else if (launch) begin
        request_current <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      reg_req_write <= header_write;
      reg_req_addr <= header_addr;
      reg_req_wdata <= access_data;
    end
  end

  // answer of the open packet
  logic take_answer;

  assign take_answer = (handshake == REQUEST) && answer_seen && request_current && !ring_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_in_frame) begin
      answer_ready <= 1'b0;
    end else if (take_answer || local_bad) begin
      answer_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_bad) begin
      answer_data <= 16'd0;
      answer_status <= STATUS_BAD;
    end else if (take_answer) begin
      answer_data <= reg_rsp_data;
      answer_status <= reg_rsp_status;
    end
  end

  // output word
  logic        answered;
  logic [15:0] reply_data;
  logic [1:0]  reply_status;
  logic [1:0]  final_status;

  // An answer seen in the cycle of word 8 goes straight out. It comes that late when a header
  // cut a packet just after its request rose, because the new request must wait until the old
  // handshake is back to idle.
  assign answered = (answer_ready || take_answer) && !core_in_reset;
  assign reply_data = answer_ready ? answer_data : reg_rsp_data;
  assign reply_status = answer_ready ? answer_status : reg_rsp_status;

  // Data and status are decided together at word 8, so that a core reset seen between
  // words 8 and 9 cannot pair the answer's data with a busy status.
  always_ff @(posedge clk) begin
    if (ours && (word == WORD_RESPONSE_DATA)) begin
      final_status <= answered ? reply_status : STATUS_BUSY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (ours && (word == WORD_RESPONSE_DATA)) begin
        ring_out_data <= answered ? reply_data : 16'd0;
      end else if (ours && (word == WORD_RESPONSE_STATUS)) begin
        ring_out_data <= {14'd0, final_status};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
