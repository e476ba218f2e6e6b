// AXI4 read tracker on the AXI port reset
// It holds the AR register, the per-ID outstanding and stale flags, the R input stage and the
// registered rready, and all of these are reset by axi_rst_n alone. A core reset marks every
// outstanding read stale, so its beats are still accepted and dropped here, and an ID is never
// issued again until its old read has returned rlast. An AXI reset hands the live reads that it
// cuts to the chunk table, which ends them as error responses.
module axi_read_master (
  input  logic         clk,
  input  logic         core_rst_n_sync,
  input  logic         axi_rst_n_sync,
  input  logic         scan_en,

  // AR channel
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // R channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // read requests from the walkers
  input  logic         ar_load_valid,
  output logic         ar_load_ready,
  input  logic [4:0]   ar_load_id,
  input  logic [39:0]  ar_load_addr,
  input  logic [3:0]   ar_load_len,
  output logic [31:0]  read_outstanding,
  output logic [31:0]  read_cut,

  // beats of live reads, one cycle after acceptance
  output logic         beat_valid,
  output logic [4:0]   beat_id,
  output logic         beat_error,
  output logic         beat_last,
  output logic [255:0] beat_data,
  input  logic         beat_room
);

  logic core_in_reset;

  assign core_in_reset = !core_rst_n_sync;

  // AR holding register
  logic        ar_valid_q;
  logic [4:0]  ar_id_q;
  logic [39:0] ar_addr_q;
  logic [3:0]  ar_len_q;
  logic        ar_load;

  // A new request waits for the register to empty, so axi_arready (a late input) never
  // reaches the walkers in the same cycle. One AR every two cycles is far above the need.
  assign ar_load_ready = axi_rst_n_sync && core_rst_n_sync && !ar_valid_q;
  assign ar_load = ar_load_valid && ar_load_ready;

  always_ff @(posedge clk) begin
    if (!axi_rst_n_sync) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= 1'b1;
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_id_q <= ar_load_id;
      ar_addr_q <= ar_load_addr;
      ar_len_q <= ar_load_len;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_arid = ar_id_q;
  assign axi_araddr = ar_addr_q;
  assign axi_arlen = {4'd0, ar_len_q};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // R input stage
  logic         rready_q;
  logic         r_valid_q;
  logic [4:0]   r_id_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic [255:0] r_data_q;
  logic         r_data_clk;

  assign axi_rready = rready_q;

  always_ff @(posedge clk) begin
    if (!axi_rst_n_sync) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rready_q) begin
      r_id_q <= axi_rid;
      r_resp_q <= axi_rresp;
      r_last_q <= axi_rlast;
    end
  end

  // The data register loads whenever rready is high, so the late rvalid input stays off the
  // clock gate enable.
  clock_gate u_r_data_gate (
    .clk         (clk),
    .enable      (rready_q),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data_q <= axi_rdata;
  end

  // outstanding and stale reads
  logic [31:0] outstanding_q;
  logic [31:0] stale_q;
  logic [31:0] load_mask;
  logic [31:0] last_mask;
  logic        stale_hit;

  assign load_mask = ar_load ? (32'd1 << ar_load_id) : 32'd0;
  assign last_mask = (r_valid_q && r_last_q) ? (32'd1 << r_id_q) : 32'd0;
  assign stale_hit = stale_q[r_id_q] || core_in_reset;

  always_ff @(posedge clk) begin
    if (!axi_rst_n_sync) begin
      outstanding_q <= 32'd0;
      stale_q <= 32'd0;
    end else begin
      outstanding_q <= (outstanding_q & ~last_mask) | load_mask;
      stale_q <= (stale_q | (core_in_reset ? outstanding_q : 32'd0)) & ~last_mask;
    end
  end

  assign read_outstanding = outstanding_q;

  // Live reads cut by the AXI reset, in its first cycle while the flags still hold them. A read
  // whose last beat is in the input stage is complete and passes on as usual.
  assign read_cut = axi_rst_n_sync ? 32'd0 : outstanding_q & ~stale_q & ~last_mask;

  // While the core is in reset every outstanding read is stale, so rready stays high only
  // to drain them.
  always_ff @(posedge clk) begin
    if (!axi_rst_n_sync) begin
      rready_q <= 1'b0;
    end else if (core_in_reset) begin
      rready_q <= |outstanding_q;
    end else begin
      rready_q <= beat_room;
    end
  end

  // beats to the chunk table
  assign beat_valid = r_valid_q && !stale_hit;
  assign beat_id = r_id_q;
  assign beat_error = r_resp_q != 2'b00;
  assign beat_last = r_last_q;
  assign beat_data = r_data_q;

  // checks
  logic        ar_hold_q;
  logic [4:0]  ar_id_seen_q;
  logic [39:0] ar_addr_seen_q;
  logic [3:0]  ar_len_seen_q;

  always_ff @(posedge clk) begin
    if (!axi_rst_n_sync) begin
      ar_hold_q <= 1'b0;
    end else begin
      ar_hold_q <= ar_valid_q && !axi_arready;
    end
    ar_id_seen_q <= ar_id_q;
    ar_addr_seen_q <= ar_addr_q;
    ar_len_seen_q <= ar_len_q;
  end

  always_ff @(posedge clk) begin
    if (axi_rst_n_sync) begin
      if (ar_hold_q) begin
        assert (ar_valid_q && ar_id_q == ar_id_seen_q && ar_addr_q == ar_addr_seen_q && ar_len_q == ar_len_seen_q)
          else $error("AR changed while valid and not ready");
      end
      if (ar_load) begin
        assert (!outstanding_q[ar_load_id])
          else $error("read ID %0d reused while outstanding", ar_load_id);
        assert ({1'b0, ar_load_addr[11:5]} + {4'd0, ar_load_len} < 8'd128)
          else $error("read crosses a 4 KB boundary");
        assert ({1'b0, ar_load_addr[8:5]} + {1'b0, ar_load_len} < 5'd16)
          else $error("read crosses a 512-byte boundary");
        assert (ar_load_addr[4:0] == 5'd0)
          else $error("read address not 32-byte aligned");
      end
      if (r_valid_q) begin
        assert (outstanding_q[r_id_q])
          else $error("beat for read ID %0d with no read outstanding", r_id_q);
      end
    end
  end

endmodule
