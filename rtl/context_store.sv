// Context store: eight single-port banks of 256 contexts with a write queue.
// Reads come in two lanes, one for the picker and one shared in turn by the
// walkers, context_update and intake, each with one read per cycle and its own
// bank mux. Every bank serves one access per cycle: the sweep after reset, then
// a queued write when the queue is nearly full, then the picker unless the
// shared lane was refused twice in a row, and one queued write in a free bank.
// The queue holds at most one entry per xid, since a new write to a queued xid
// replaces it, and read data takes the queued value, so every read returns the
// newest context.
module context_store
  import tss_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int READY_LIMIT = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  output logic                         sweep_done,

  // picker
  input  logic                         pk_rd_valid,
  input  logic [XID_W-1:0]             pk_rd_xid,
  output logic                         pk_rd_grant,
  output logic                         pk_rd_data_valid,
  output context_t                     pk_rd_data,
  input  logic [PORTS-1:0]             pk_wr_valid,
  input  logic [PORTS-1:0][XID_W-1:0]  pk_wr_xid,
  input  context_t [PORTS-1:0]         pk_wr_data,

  // walkers
  input  logic [PORTS-1:0]             ws_rd_valid,
  input  logic [PORTS-1:0][XID_W-1:0]  ws_rd_xid,
  output logic [PORTS-1:0]             ws_rd_grant,
  output logic [PORTS-1:0]             ws_rd_data_valid,
  output context_t [PORTS-1:0]         ws_rd_data,

  // context_update and intake
  input  logic                         cu_rd_valid,
  input  logic [XID_W-1:0]             cu_rd_xid,
  output logic                         cu_rd_grant,
  output logic                         cu_rd_data_valid,
  input  logic                         in_rd_valid,
  input  logic [XID_W-1:0]             in_rd_xid,
  output logic                         in_rd_grant,
  output logic                         in_rd_data_valid,
  output context_t                     u_rd_data,
  input  logic                         cu_wr_valid,
  input  logic [XID_W-1:0]             cu_wr_xid,
  input  context_t                     cu_wr_data,
  input  logic                         in_wr_valid,
  input  logic [XID_W-1:0]             in_wr_xid,
  input  context_t                     in_wr_data,

  // room for every write started this cycle
  output logic                         wr_ready
);

  localparam int BANKS = 8;
  localparam int CLIENTS = 4;
  localparam int WRITERS = 3;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + WRITERS + 1);

  // reset sweep
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      sweep_done <= sweep_row == 8'd255;
    end
  end

  // Shared lane: walker 0, walker 1, context_update and intake in turn. The
  // last two write in the cycle after their grant, so they ask only while the
  // queue has room. Each client's bank is decoded on its own, so the turn and
  // the bank checks run side by side ahead of the SRAM pins.
  logic [CLIENTS-1:0]                 client_valid;
  logic [CLIENTS-1:0][XID_W-1:0]      client_xid;
  logic [CLIENTS-1:0][BANKS-1:0]      client_bank;
  logic [CLIENTS-1:0]                 client_after;
  logic [CLIENTS-1:0]                 client_pick;
  logic [XID_W-1:0]                   shared_xid;
  logic [BANKS-1:0]                   shared_bank;
  logic                               shared_valid;

  assign client_valid = {in_rd_valid & wr_ready, cu_rd_valid & wr_ready, ws_rd_valid[1], ws_rd_valid[0]};
  assign client_xid = {in_rd_xid, cu_rd_xid, ws_rd_xid[1], ws_rd_xid[0]};

  for (genvar i = 0; i < CLIENTS; i++) begin : client_decode
    assign client_bank[i] = BANKS'(1) << context_bank(client_xid[i]);
  end

  always_comb begin
    logic [CLIENTS-1:0] masked;
    masked = client_valid & client_after;
    client_pick = '0;
    for (int i = CLIENTS - 1; i >= 0; i--) begin
      if (client_valid[i]) begin
        client_pick = CLIENTS'(1) << i;
      end
    end
    if (masked != '0) begin
      client_pick = '0;
      for (int i = CLIENTS - 1; i >= 0; i--) begin
        if (masked[i]) begin
          client_pick = CLIENTS'(1) << i;
        end
      end
    end
    shared_xid = '0;
    shared_bank = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (client_pick[i]) begin
        shared_xid = shared_xid | client_xid[i];
        shared_bank = shared_bank | client_bank[i];
      end
    end
  end

  assign shared_valid = client_valid != '0;

  logic [BANKS-1:0] picker_bank;

  assign picker_bank = BANKS'(1) << context_bank(pk_rd_xid);

  // write queue
  logic [QUEUE_DEPTH-1:0]             entry_valid;
  logic [QUEUE_DEPTH-1:0][XID_W-1:0]  entry_xid;
  logic [QUEUE_DEPTH-1:0][BANKS-1:0]  entry_bank;
  context_t [QUEUE_DEPTH-1:0]         entry_data;

  // One entry a cycle is offered to its bank. The offer is chosen a cycle ahead,
  // the next valid entry after the current one, so the grants see only
  // registers. When the queue is nearly full the offered bank takes no read.
  logic [QUEUE_DEPTH-1:0] drain_pick;
  logic [BANKS-1:0]       drain_bank;
  logic                   drain_any;
  logic [QUEUE_DEPTH-1:0] drain_pick_next;

  assign drain_any = (entry_valid & drain_pick) != '0;

  always_comb begin
    drain_bank = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (drain_pick[i] && entry_valid[i]) begin
        drain_bank = drain_bank | entry_bank[i];
      end
    end
  end

  always_comb begin
    logic [QUEUE_DEPTH-1:0] after;
    drain_pick_next = drain_pick;
    for (int k = QUEUE_DEPTH - 1; k >= 1; k--) begin
      after = (drain_pick << k) | (drain_pick >> (QUEUE_DEPTH - k));
      if ((entry_valid & after) != '0) begin
        drain_pick_next = after;
      end
    end
  end

  // grants: the shared lane goes ahead of the picker after two refusals in a row;
  // the checks are made for every client and then picked, to keep them short
  logic [1:0]         shared_wait;
  logic [CLIENTS-1:0] client_free;
  logic [CLIENTS-1:0] client_conflict;
  logic               picker_eligible;
  logic               shared_eligible;
  logic               same_bank;
  logic               picker_grant;
  logic               shared_grant;

  always_comb begin
    for (int i = 0; i < CLIENTS; i++) begin
      client_free[i] = wr_ready | ((client_bank[i] & drain_bank) == '0);
      client_conflict[i] = (client_bank[i] & picker_bank) != '0;
    end
  end

  assign picker_eligible = pk_rd_valid & sweep_done & (wr_ready | ((picker_bank & drain_bank) == '0));
  assign shared_eligible = sweep_done & ((client_pick & client_free) != '0);
  assign same_bank = (client_pick & client_conflict) != '0;
  assign picker_grant = picker_eligible & !(shared_eligible & same_bank & shared_wait[1]);
  assign shared_grant = shared_eligible & !(picker_eligible & same_bank & !shared_wait[1]);

  assign pk_rd_grant = picker_grant;
  assign ws_rd_grant[0] = shared_grant & client_pick[0];
  assign ws_rd_grant[1] = shared_grant & client_pick[1];
  assign cu_rd_grant = shared_grant & client_pick[2];
  assign in_rd_grant = shared_grant & client_pick[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_wait <= '0;
      client_after <= '1;
    end else begin
      if (shared_valid && !shared_grant && sweep_done) begin
        shared_wait <= shared_wait + {1'b0, !shared_wait[1]};
      end else begin
        shared_wait <= '0;
      end
      if (shared_grant) begin
        client_after <= ~((client_pick << 1) - CLIENTS'(1));
      end
    end
  end

  // bank accesses; when the queue is not nearly full, a requested bank is
  // always read by one lane, so the queued write waits on requests, not grants
  logic          drained;
  logic [7:0]    drain_row;
  logic [127:0]  drain_data;
  logic [BANKS-1:0] requested;

  assign requested = (pk_rd_valid ? picker_bank : '0) | (shared_valid ? shared_bank : '0);
  assign drained = drain_any & sweep_done & (!wr_ready | ((drain_bank & requested) == '0));

  always_comb begin
    logic [XID_W-1:0] xid;
    xid = '0;
    drain_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (drain_pick[i]) begin
        xid = xid | entry_xid[i];
        drain_data = drain_data | entry_data[i];
      end
    end
    drain_row = context_row(xid);
    if (!sweep_done) begin
      drain_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pick <= QUEUE_DEPTH'(1);
    end else begin
      drain_pick <= drain_pick_next;
    end
  end

  // Clock enables of the banks, decoded from the requests without the grants, because each
  // bank's clock gate takes its enable ahead of the macro's ce. Each is a superset of its ce:
  // every grant needs its request, a drained write needs its offer, and the sweep needs neither.
  logic [CLIENTS-1:0] client_request;
  logic [BANKS-1:0]   client_banks;
  logic [BANKS-1:0]   bank_clock_enable;

  assign client_request = {in_rd_valid, cu_rd_valid, ws_rd_valid[1], ws_rd_valid[0]};

  always_comb begin
    client_banks = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (client_request[i]) begin
        client_banks = client_banks | client_bank[i];
      end
    end
  end

  assign bank_clock_enable = {BANKS{!sweep_done}} | (pk_rd_valid ? picker_bank : '0) | client_banks
                           | (drain_any ? drain_bank : '0);

  logic [BANKS-1:0][127:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic       picker_here;
    logic       shared_here;
    logic       write;
    logic       ce;
    logic [7:0] addr;

    assign picker_here = picker_grant & picker_bank[b];
    assign shared_here = shared_grant & shared_bank[b];
    assign write = drained & drain_bank[b];
    assign ce = !sweep_done | picker_here | shared_here | write;

    always_comb begin
      addr = sweep_row;
      if (sweep_done) begin
        addr = drain_row;
        if (picker_here) begin
          addr = context_row(pk_rd_xid);
        end
        if (shared_here) begin
          addr = context_row(shared_xid);
        end
      end
    end

    sram_256x128 ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .clock_enable (bank_clock_enable[b]),
      .ce           (ce),
      .we           (!sweep_done | write),
      .addr         (addr),
      .wdata        (drain_data),
      .rdata        (bank_rdata[b])
    );
  end

  // read data one cycle after the grant
  logic                   picker_data_valid;
  logic                   shared_data_valid;
  logic [CLIENTS-1:0]     shared_data_client;
  logic [XID_W-1:0]       picker_data_xid;
  logic [XID_W-1:0]       shared_data_xid;
  logic [BANKS-1:0]       picker_data_bank;
  logic [BANKS-1:0]       shared_data_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picker_data_valid <= 1'b0;
      shared_data_valid <= 1'b0;
    end else begin
      picker_data_valid <= picker_grant;
      shared_data_valid <= shared_grant;
    end
  end

  always_ff @(posedge clk) begin
    picker_data_xid <= pk_rd_xid;
    picker_data_bank <= picker_bank;
    shared_data_xid <= shared_xid;
    shared_data_bank <= shared_bank;
    shared_data_client <= client_pick;
  end

  // bank mux and forwarding; the queued value is selected ahead of the SRAM data
  function automatic context_t forward(input logic [XID_W-1:0] xid, input logic [BANKS-1:0] bank_select,
                                       input logic presented_too);
    logic     hit;
    context_t queued;
    logic [127:0] banked;
    hit = 1'b0;
    queued = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i] && entry_xid[i] == xid) begin
        hit = 1'b1;
        queued = queued | entry_data[i];
      end
    end
    if (presented_too) begin
      for (int p = 0; p < PORTS; p++) begin
        if (pk_wr_valid[p] && pk_wr_xid[p] == xid) begin
          hit = 1'b1;
          queued = pk_wr_data[p];
        end
      end
    end
    banked = '0;
    for (int b = 0; b < BANKS; b++) begin
      banked = banked | (bank_rdata[b] & {128{bank_select[b]}});
    end
    return hit ? queued : context_t'(banked);
  endfunction

  context_t shared_data;

  assign pk_rd_data_valid = picker_data_valid;
  assign pk_rd_data = forward(picker_data_xid, picker_data_bank, 1'b0);
  assign shared_data = forward(shared_data_xid, shared_data_bank, 1'b1);
  assign u_rd_data = shared_data;
  assign cu_rd_data_valid = shared_data_valid & shared_data_client[2];
  assign in_rd_data_valid = shared_data_valid & shared_data_client[3];

  // walker data is registered once more, two cycles after the grant
  context_t walker_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_rd_data_valid <= '0;
    end else begin
      ws_rd_data_valid <= {2{shared_data_valid}} & shared_data_client[1:0];
    end
  end

  always_ff @(posedge clk) begin
    walker_data <= shared_data;
  end

  assign ws_rd_data[0] = walker_data;
  assign ws_rd_data[1] = walker_data;

  // queue writes: picker ports and the update lane
  logic [WRITERS-1:0]             write_valid;
  logic [WRITERS-1:0][XID_W-1:0]  write_xid;
  context_t [WRITERS-1:0]         write_data;

  assign write_valid[0] = pk_wr_valid[0];
  assign write_valid[1] = pk_wr_valid[1];
  assign write_valid[2] = cu_wr_valid | in_wr_valid;
  assign write_xid[0] = pk_wr_xid[0];
  assign write_xid[1] = pk_wr_xid[1];
  assign write_xid[2] = shared_data_client[3] ? in_wr_xid : cu_wr_xid;
  assign write_data[0] = pk_wr_data[0];
  assign write_data[1] = pk_wr_data[1];
  assign write_data[2] = shared_data_client[3] ? in_wr_data : cu_wr_data;

  // The entry for each writer is chosen without its valid, so the late valid of
  // the update lane only gates the enables.
  logic [WRITERS-1:0][QUEUE_DEPTH-1:0] write_hit;
  logic [WRITERS-1:0][QUEUE_DEPTH-1:0] write_target;
  logic [QUEUE_DEPTH-1:0]              free_low;
  logic [QUEUE_DEPTH-1:0]              free_second;
  logic [QUEUE_DEPTH-1:0]              free_high;

  always_comb begin
    logic [QUEUE_DEPTH-1:0] free;
    logic [QUEUE_DEPTH-1:0] rest;
    free = ~entry_valid;
    free_low = free & (~free + QUEUE_DEPTH'(1));
    rest = free & ~((pk_wr_valid[0] && write_hit[0] == '0) ? free_low : '0);
    free_second = rest & (~rest + QUEUE_DEPTH'(1));
    free_high = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (free[i]) begin
        free_high = QUEUE_DEPTH'(1) << i;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        write_hit[w][i] = entry_valid[i] & (entry_xid[i] == write_xid[w]);
      end
    end
    write_target[0] = (write_hit[0] != '0) ? write_hit[0] : free_low;
    write_target[1] = (write_hit[1] != '0) ? write_hit[1] : free_second;
    write_target[2] = (write_hit[2] != '0) ? write_hit[2] : free_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic written;
        written = 1'b0;
        for (int w = 0; w < WRITERS; w++) begin
          if (write_valid[w] && write_target[w][i]) begin
            written = 1'b1;
          end
        end
        entry_valid[i] <= (entry_valid[i] & !(drained & drain_pick[i])) | written;
      end
    end
  end

  // Entry clock gates. The update lane's valid comes from the read data, too late for a
  // gate, so its entry's gate opens on every update lane read return instead and the
  // load condition stays on the flops.
  logic update_writes;

  assign update_writes = shared_data_valid & (shared_data_client[2] | shared_data_client[3]);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             entry_open;
    logic [XID_W-1:0] xid_q;
    logic [BANKS-1:0] bank_q;
    context_t         data_q;

    assign entry_open = (write_valid[0] & write_target[0][i]) | (write_valid[1] & write_target[1][i])
                      | (update_writes & write_target[2][i]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int w = WRITERS - 1; w >= 0; w--) begin
        if (write_valid[w] && write_target[w][i]) begin
          xid_q <= write_xid[w];
          bank_q <= BANKS'(1) << context_bank(write_xid[w]);
          data_q <= write_data[w];
        end
      end
    end

    assign entry_xid[i] = xid_q;
    assign entry_bank[i] = bank_q;
    assign entry_data[i] = data_q;
  end

  // Ready counts the entries plus every write that can arrive now, and it is
  // registered. Writes start only while it is high and arrive one cycle later,
  // three at most per cycle, so the queue holds READY_LIMIT + 6 entries at most.
  logic [COUNT_W-1:0] projected;

  always_comb begin
    projected = COUNT_W'(pk_wr_valid[0]) + COUNT_W'(pk_wr_valid[1]) + COUNT_W'(update_writes);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      projected = projected + COUNT_W'(entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= sweep_done & (projected <= COUNT_W'(READY_LIMIT));
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < WRITERS; w++) begin
        if (write_valid[w] && write_hit[w] == '0) begin
          assert ((entry_valid & write_target[w]) == '0 && write_target[w] != '0)
            else $error("write queue overflow");
        end
        for (int v = w + 1; v < WRITERS; v++) begin
          assert (!(write_valid[w] && write_valid[v] && write_xid[w] == write_xid[v]))
            else $error("two writes of one xid in one cycle");
          assert (!(write_valid[w] && write_valid[v] && write_hit[w] == '0 && write_hit[v] == '0 && write_target[w] == write_target[v]))
            else $error("two writes given one queue entry");
        end
      end
      assert (!(cu_wr_valid && in_wr_valid))
        else $error("update lane wrote twice");
      assert (!(write_valid[2] && !update_writes))
        else $error("update lane wrote with its entry gate closed");
      assert (!(!sweep_done && (pk_wr_valid != '0 || cu_wr_valid || in_wr_valid)))
        else $error("write during the sweep");
    end
  end

endmodule
