// Control registers and counters, one copy in core_clk, and the core side of the
// ring access handshake. A request is taken when reg_req_valid, synchronized, is seen
// high with no answer pending; the answer is held on reg_rsp_data and reg_rsp_status
// while reg_rsp_valid is high, and reg_rsp_valid falls after the request falls.
module register_file
  import tss_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // ring access, request held by the ring node (ring_clk)
  input  logic                   reg_req_valid,
  input  logic                   reg_req_write,
  input  logic [7:0]             reg_req_addr,
  input  logic [15:0]            reg_req_wdata,
  output logic                   reg_rsp_valid,
  output logic [15:0]            reg_rsp_data,
  output logic [1:0]             reg_rsp_status,
  output logic                   core_reset_flag,

  // configuration
  output logic [PORTS-1:0][11:0] cfg_quantum_unit,
  output logic [PORTS-1:0][11:0] cfg_max_frame,
  output logic [PORTS-1:0][1:0]  cfg_open_limit,
  output logic [PORTS-1:0][8:0]  cfg_seq_frame_limit,
  output logic [PORTS-1:0][5:0]  cfg_initial_credit,
  output logic [PORTS-1:0]       limit_written,

  // status and counter events
  input  logic                   sweep_done,
  input  logic [PORTS-1:0]       port_enable,
  input  logic [PORTS-1:0][5:0]  credit,
  input  logic [PORTS-1:0]       dec_valid,
  input  logic                   cpl_push_valid,
  input  logic                   cpl_push_ready,
  input  logic                   cpl_push_port,
  input  logic [2:0]             cpl_push_status
);

  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  // ring handshake
  logic request_seen;
  logic take;

  always_ff @(posedge clk) begin
    core_reset_flag <= !rst_n;
  end

  sync_bit request_sync (
    .clk (clk),
    .d   (reg_req_valid),
    .q   (request_seen)
  );

  assign take = rst_n && request_seen && !reg_rsp_valid;

  // decode
  logic        port;
  logic [3:0]  offset;
  logic        port_register;
  logic        writable;
  logic [15:0] read_value;
  logic        readable;
  logic        value_ok;

  assign port = reg_req_addr[5];
  assign offset = reg_req_addr[3:0];
  assign port_register = ((reg_req_addr[7:4] == 4'h1) || (reg_req_addr[7:4] == 4'h2)) && (offset <= 4'd9);
  assign writable = port_register && (offset <= 4'd4);

  logic [31:0] frames [PORTS];
  logic [15:0] completions [PORTS];
  logic [15:0] errors [PORTS];
  logic        host_error;

  always_comb begin
    readable = 1'b1;
    read_value = '0;
    if (reg_req_addr == 8'h00) begin
      read_value = 16'h7551;
    end else if (reg_req_addr == 8'h01) begin
      read_value = {12'd0, host_error, port_enable, sweep_done};
    end else if (port_register) begin
      case (offset)
        4'd0: read_value = 16'(cfg_quantum_unit[port]);
        4'd1: read_value = 16'(cfg_max_frame[port]);
        4'd2: read_value = 16'(cfg_open_limit[port]);
        4'd3: read_value = 16'(cfg_seq_frame_limit[port]);
        4'd4: read_value = 16'(cfg_initial_credit[port]);
        4'd5: read_value = 16'(credit[port]);
        4'd6: read_value = frames[port][15:0];
        4'd7: read_value = frames[port][31:16];
        4'd8: read_value = completions[port];
        default: read_value = errors[port];
      endcase
    end else begin
      readable = 1'b0;
    end
  end

  // value checks; sizes are multiples of 16 bytes
  logic size_multiple;

  assign size_multiple = (reg_req_wdata[3:0] == 4'd0);

  always_comb begin
    case (offset)
      4'd0: value_ok = size_multiple && (reg_req_wdata >= 16'd512) && (reg_req_wdata <= 16'd2048) && (reg_req_wdata >= 16'(cfg_max_frame[port]));
      4'd1: value_ok = size_multiple && (reg_req_wdata >= 16'd16) && (reg_req_wdata <= 16'd2048) && (reg_req_wdata <= 16'(cfg_quantum_unit[port]));
      4'd2: value_ok = (reg_req_wdata >= 16'd1) && (reg_req_wdata <= 16'd3);
      4'd3: value_ok = (reg_req_wdata >= 16'd1) && (reg_req_wdata <= 16'd256);
      default: value_ok = (reg_req_wdata >= 16'd1) && (reg_req_wdata <= 16'd32);
    endcase
  end

  logic write_ok;

  assign write_ok = take && reg_req_write && writable && value_ok;

  // answer, held until the request falls
  logic answer_clk;

  clock_gate answer_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (write_ok) begin
      reg_rsp_data <= reg_req_wdata;
      reg_rsp_status <= STATUS_OK;
    end else if (reg_req_write) begin
      reg_rsp_data <= readable ? read_value : 16'd0;
      reg_rsp_status <= STATUS_BAD;
    end else begin
      reg_rsp_data <= read_value;
      reg_rsp_status <= readable ? STATUS_OK : STATUS_BAD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
    end else if (take) begin
      reg_rsp_valid <= 1'b1;
    end else if (!request_seen) begin
      reg_rsp_valid <= 1'b0;
    end
  end

  // A write of quantum_unit, max_frame or seq_frame_limit restarts the port's staging.
  logic limit_write;

  assign limit_write = write_ok && (offset == 4'd0 || offset == 4'd1 || offset == 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_written <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        limit_written[p] <= limit_write && (port == 1'(p));
      end
    end
  end

  // configuration registers, loaded only at reset and on an accepted write
  for (genvar p = 0; p < PORTS; p++) begin : port_registers
    logic [4:0]  load;
    logic [4:0]  register_clk;
    logic [11:0] quantum_unit;
    logic [11:0] max_frame;
    logic [1:0]  open_limit;
    logic [8:0]  seq_frame_limit;
    logic [5:0]  initial_credit;

    for (genvar r = 0; r < 5; r++) begin : gates
      assign load[r] = !rst_n || (write_ok && (port == 1'(p)) && (offset == 4'(r)));

      clock_gate gate (
        .clk         (clk),
        .enable      (load[r]),
        .test_enable (test_enable),
        .gated_clk   (register_clk[r])
      );
    end

    always_ff @(posedge register_clk[0]) begin
      quantum_unit <= rst_n ? reg_req_wdata[11:0] : 12'd2048;
    end

    always_ff @(posedge register_clk[1]) begin
      max_frame <= rst_n ? reg_req_wdata[11:0] : 12'd2048;
    end

    always_ff @(posedge register_clk[2]) begin
      open_limit <= rst_n ? reg_req_wdata[1:0] : 2'd3;
    end

    always_ff @(posedge register_clk[3]) begin
      seq_frame_limit <= rst_n ? reg_req_wdata[8:0] : 9'd256;
    end

    always_ff @(posedge register_clk[4]) begin
      initial_credit <= rst_n ? reg_req_wdata[5:0] : 6'd8;
    end

    assign cfg_quantum_unit[p] = quantum_unit;
    assign cfg_max_frame[p] = max_frame;
    assign cfg_open_limit[p] = open_limit;
    assign cfg_seq_frame_limit[p] = seq_frame_limit;
    assign cfg_initial_credit[p] = initial_credit;

    // counters
    logic completion_here;

    assign completion_here = cpl_push_valid && cpl_push_ready && (cpl_push_port == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frames[p] <= '0;
        completions[p] <= '0;
        errors[p] <= '0;
      end else begin
        if (dec_valid[p]) begin
          frames[p] <= frames[p] + 1'b1;
        end
        if (completion_here && (cpl_push_status == CPL_DONE)) begin
          completions[p] <= completions[p] + 1'b1;
        end
        if (completion_here && (cpl_push_status != CPL_DONE)) begin
          errors[p] <= errors[p] + 1'b1;
        end
      end
    end
  end

  // host read error flag, cleared only by the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_error <= 1'b0;
    end else if (cpl_push_valid && cpl_push_ready && (cpl_push_status == CPL_READ_ERROR)) begin
      host_error <= 1'b1;
    end
  end

endmodule
