// Read-command intake.
// A descriptor is taken into a register, checked, and its context is read from
// the store. A bad field or a live context is refused with a completion. A good
// descriptor on an idle context has its context written as active and is then
// handed to the picker, which links it into its port's list. One descriptor is
// handled at a time, and cmd_ready stays low until the context sweep is done.
module intake
  import tss_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sweep_done,

  // front-end processor
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [127:0]            cmd_data,

  // context store
  output logic                    in_rd_valid,
  output logic [XID_W-1:0]        in_rd_xid,
  input  logic                    in_rd_grant,
  input  logic                    in_rd_data_valid,
  // only the state is looked at
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t                u_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    in_wr_valid,
  output logic [XID_W-1:0]        in_wr_xid,
  output context_t                in_wr_data,

  // list insertion
  output logic [PORTS-1:0]        ins_valid,
  input  logic [PORTS-1:0]        ins_ready,
  output logic [XID_W-1:0]        ins_xid,
  output context_t                ins_ctx,

  // refusals
  output logic                    cpl_push_valid,
  output logic [63:0]             cpl_push_data,
  input  logic                    cpl_push_ready
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    WAIT,
    INSERT,
    REFUSE
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  command_t    command;
  logic [2:0]  refuse_status;
  logic        ready_q;

  logic [XID_W-1:0] xid;
  logic             bad_field;
  logic             live;
  context_t         fresh;
  logic [40:0]      end_address;

  assign xid = command.oxid[XID_W-1:0];

  // one past the exchange's last byte, which may reach 2^40 but not pass it
  assign end_address = {1'b0, command.address} + {20'd0, command.length};

  // field checks
  assign bad_field = (command.weight == 4'd0)
                   | (command.reserved_low != '0)
                   | (command.reserved_high != '0)
                   | (command.address[5:0] != '0)
                   | (command.length == '0)
                   | (command.length[20] & (command.length[19:0] != '0))
                   | (end_address > 41'h100_0000_0000);

  // initial context
  always_comb begin
    fresh = '0;
    fresh.state = STATE_ACTIVE;
    fresh.port = command.port;
    fresh.oxid_high = command.oxid[15:11];
    fresh.weight = command.weight;
    fresh.base = command.address[39:6];
    fresh.remaining = command.length;
    fresh.link = xid;
  end

  assign live = u_rd_data.state != STATE_IDLE;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (cmd_valid && ready_q) begin
          phase_next = CHECK;
        end
      end
      CHECK: begin
        phase_next = bad_field ? REFUSE : READ;
      end
      READ: begin
        if (in_rd_grant) begin
          phase_next = WAIT;
        end
      end
      WAIT: begin
        if (in_rd_data_valid) begin
          phase_next = live ? REFUSE : INSERT;
        end
      end
      INSERT: begin
        if (ins_ready[command.port]) begin
          phase_next = IDLE;
        end
      end
      REFUSE: begin
        if (cpl_push_ready) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      ready_q <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_q <= (phase_next == IDLE) & sweep_done;
    end
  end

  // descriptor register
  logic command_take;
  logic command_clk;

  assign command_take = phase == IDLE && cmd_valid && ready_q;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_t'(cmd_data);
  end

  always_ff @(posedge clk) begin
    if (phase == CHECK) begin
      refuse_status <= CPL_REFUSED_BAD;
    end
    if (phase == WAIT) begin
      refuse_status <= CPL_REFUSED_LIVE;
    end
  end

  assign cmd_ready = ready_q;

  // context read and write
  assign in_rd_valid = phase == READ;
  assign in_rd_xid = xid;
  assign in_wr_valid = (phase == WAIT) & in_rd_data_valid & !live;
  assign in_wr_xid = xid;
  assign in_wr_data = fresh;

  // insertion
  assign ins_valid[0] = (phase == INSERT) & (command.port == 1'b0);
  assign ins_valid[1] = (phase == INSERT) & (command.port == 1'b1);
  assign ins_xid = xid;
  assign ins_ctx = fresh;

  // refusal completion
  completion_t refusal;

  always_comb begin
    refusal = '0;
    refusal.oxid = command.oxid;
    refusal.port = command.port;
    refusal.status = refuse_status;
  end

  assign cpl_push_valid = (phase == REFUSE) & cpl_push_ready;
  assign cpl_push_data = refusal;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(phase == WAIT && !in_rd_data_valid))
        else $error("intake read data missing");
    end
  end

endmodule
