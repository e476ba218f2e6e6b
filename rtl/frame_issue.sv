// Frame issue for one port, from the picker's decisions to the MAC.
// The descriptor of each decision is written into the descriptor FIFO one cycle after
// the decision record. Its payload beats are generated in order, located in the port's
// 16 chunks by exchange and offset, read from the payload buffer and held in a small
// core-side stage that refills the payload FIFO as soon as a slot frees, so the payload
// rate does not depend on FIFO_DEPTH. While the MAC side is in reset the queued frames
// are still read, so that their chunks are freed, but nothing enters the FIFOs.
module frame_issue
  import tss_pkg::*;
#(
  parameter int PORT = 0,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                mac_clk,
  input  logic                                mac_rst_n,
  input  logic                                test_enable,

  // decisions
  input  logic                                dec_valid,
  input  frame_t                              dec_frame,
  output logic                                fi_ready,
  input  logic                                close_room,

  // this port's chunks of the chunk table
  input  logic [CHUNKS_PER_PORT-1:0]            chunk_valid,
  input  logic [CHUNKS_PER_PORT-1:0][XID_W-1:0] chunk_xid,
  input  logic [CHUNKS_PER_PORT-1:0][RO_W-1:0]  chunk_off,
  input  logic [CHUNKS_PER_PORT-1:0][9:0]       chunk_len,
  input  logic [CHUNKS_PER_PORT-1:0][4:0]       chunk_word,

  // chunk release, and the end of each frame's payload reads
  output logic                                free_valid,
  output logic [CHUNK_W-1:0]                  free_chunk,
  output logic                                frame_read,

  // payload buffer reads
  output logic                                pb_rd_valid,
  output logic [CHUNK_W-1:0]                  pb_rd_chunk,
  output logic [4:0]                          pb_rd_word,
  input  logic                                pb_rd_grant,
  input  logic                                pb_rd_data_valid,
  input  logic [127:0]                        pb_rd_data,

  // reset indications, shared with this port's credit_return
  output logic                                mac_in_reset,
  output logic                                core_in_reset,
  output logic                                mac_flush,
  output logic                                desc_accept,
  output logic                                desc_accept_old,
  output logic                                desc_old_waiting,

  // MAC port
  output logic                                mac_desc_valid,
  input  logic                                mac_desc_ready,
  output logic [63:0]                         mac_desc_data,
  output logic                                mac_data_valid,
  input  logic                                mac_data_ready,
  output logic [127:0]                        mac_data,
  output logic                                mac_data_last,
  output logic                                mac_data_abort
);

  localparam int JOBS = 4;
  localparam int STAGE_DEPTH = 5;
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam logic PORT_BIT = PORT[0];

  // reset indications
  // Each flag leaves its domain one cycle after the local reset. The FIFOs and the R_RDY
  // counter clear their pointers only after more than one period of the other clock
  // (three core cycles, two mac cycles), so the other side sees the flag first.
  logic core_reset_flag;
  logic mac_reset_flag;
  logic mac_reset_hold;
  logic core_flush;

  always_ff @(posedge core_clk) begin
    core_reset_flag <= !core_rst_n;
  end

  always_ff @(posedge mac_clk) begin
    mac_reset_flag <= !mac_rst_n;
    mac_reset_hold <= mac_reset_flag;
  end

  sync_bit core_to_mac (
    .clk (mac_clk),
    .d   (core_reset_flag),
    .q   (core_in_reset)
  );

  sync_bit mac_to_core (
    .clk (core_clk),
    .d   (mac_reset_flag),
    .q   (mac_in_reset)
  );

  assign core_flush = core_reset_flag || mac_in_reset;
  assign mac_flush = mac_reset_hold || core_in_reset;

  // decision record
  logic   decision_valid;
  frame_t decision;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= dec_valid;
    end
  end

  logic decision_clk;

  clock_gate decision_gate (
    .clk         (core_clk),
    .enable      (dec_valid),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision <= dec_frame;
  end

  // descriptor FIFO
  // Credit to descriptor budget in core cycles: credit_return presents rrdy_inc from a
  // register (cycle 0), the picker adds it to the credit and decides in its port's slot
  // and presents the decision record, and we write the descriptor in the cycle after the
  // record. Our share is one cycle, which the assertion below holds, and the picker's
  // share from rrdy_inc to dec_valid must stay within 8 cycles.
  logic                    desc_write;
  logic                    desc_wr_ready;
  logic [FIFO_COUNT_W-1:0] desc_count;
  logic                    desc_rd_valid;
  logic                    desc_rd_ready;
  frame_desc_t             desc_rd_data;

  assign desc_write = decision_valid && !core_flush;

  async_fifo #(
    .WIDTH  (64),
    .DEPTH  (FIFO_DEPTH),
    .WR_GAP (3),
    .RD_GAP (2)
  ) desc_fifo (
    .test_enable (test_enable),
    .wr_clk      (core_clk),
    .wr_reset      (core_reset_flag),
    .wr_peer_reset (mac_in_reset),
    .wr_valid    (desc_write),
    .wr_ready    (desc_wr_ready),
    .wr_data     (decision.desc),
    .wr_count    (desc_count),
    .rd_clk      (mac_clk),
    .rd_reset      (mac_reset_flag),
    .rd_peer_reset (core_in_reset),
    .rd_valid    (desc_rd_valid),
    .rd_ready    (desc_rd_ready),
    .rd_data     (desc_rd_data)
  );

  // job queue
  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [15:0]      offset;
    logic [6:0]       beats_m1;
  } job_t;

  job_t                      jobs [JOBS];
  logic [JOBS-1:0]           job_discard;
  logic [$clog2(JOBS)-1:0]   job_head;
  logic [$clog2(JOBS)-1:0]   job_tail;
  logic [$clog2(JOBS+1)-1:0] job_count;
  logic                      job_pop;
  job_t                      head_job;

  assign head_job = jobs[job_head];

  for (genvar j = 0; j < JOBS; j++) begin : job
    logic job_clk;
    job_t job_q;

    clock_gate gate (
      .clk         (core_clk),
      .enable      (decision_valid && (job_tail == ($clog2(JOBS))'(j))),
      .test_enable (test_enable),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_q <= {decision.xid, decision.desc.ro[19:4], decision.desc.length_m1[10:4]};
    end

    assign jobs[j] = job_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      job_discard <= '0;
    end else begin
      if (decision_valid) begin
        job_tail <= job_tail + 1'b1;
      end
      if (job_pop) begin
        job_head <= job_head + 1'b1;
      end
      job_count <= job_count + ($clog2(JOBS+1))'(decision_valid) - ($clog2(JOBS+1))'(job_pop);
      for (int j = 0; j < JOBS; j++) begin
        if (decision_valid && (job_tail == ($clog2(JOBS))'(j))) begin
          job_discard[j] <= core_flush;
        end else if (core_flush) begin
          job_discard[j] <= 1'b1;
        end
      end
    end
  end

  // ready for a decision in the next cycle, counting the record and a decision now
  logic [3:0] jobs_committed;
  logic [4:0] descs_committed;

  assign jobs_committed = 4'(job_count) + 4'(decision_valid) + 4'(dec_valid);
  assign descs_committed = 5'(desc_count) + 5'(desc_write) + 5'(dec_valid);

  logic issue_room;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_room <= 1'b0;
    end else begin
      issue_room <= !core_flush && (jobs_committed <= 4'(JOBS - 1)) && (descs_committed <= 5'(FIFO_DEPTH - 1));
    end
  end

  // a decision also needs an entry in the close queue of credit_return
  assign fi_ready = issue_room && close_room;

  // beat generator
  logic                    gen_active;
  logic [XID_W-1:0]        gen_xid;
  logic [15:0]             gen_offset;
  logic [6:0]              gen_left;
  logic                    gen_discard;
  logic                    advance;
  logic                    emit;
  logic                    credit_ok;
  logic [3:0]              reserved;
  logic                    m_valid;
  logic                    r_valid;
  logic                    ret1_valid;
  logic                    ret2_valid;
  logic [2:0]              stage_count;

  assign reserved = 4'(stage_count) + 4'(m_valid) + 4'(r_valid) + 4'(ret1_valid) + 4'(ret2_valid);
  assign credit_ok = reserved < 4'(STAGE_DEPTH);
  assign advance = !r_valid || pb_rd_grant;
  assign emit = gen_active && advance && credit_ok;
  assign job_pop = (job_count != '0) && (!gen_active || (emit && (gen_left == '0)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gen_active <= 1'b0;
    end else if (job_pop) begin
      gen_active <= 1'b1;
    end else if (emit && (gen_left == '0)) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (job_pop) begin
      gen_xid <= head_job.xid;
      gen_offset <= head_job.offset;
      gen_left <= head_job.beats_m1;
      gen_discard <= job_discard[job_head] || core_flush;
    end else begin
      if (emit) begin
        gen_offset <= gen_offset + 1'b1;
        gen_left <= gen_left - 1'b1;
      end
      if (core_flush) begin
        gen_discard <= 1'b1;
      end
    end
  end

  // chunk lookup for the beat at gen_offset
  logic [CHUNKS_PER_PORT-1:0]      hit;
  logic [CHUNKS_PER_PORT-1:0]      ends;
  logic [CHUNKS_PER_PORT-1:0][4:0] words;

  for (genvar k = 0; k < CHUNKS_PER_PORT; k++) begin : lookup
    logic [RO_W:0] distance;
    logic [10:0]   beat_end;

    assign distance = {1'b0, gen_offset, 4'b0000} - {1'b0, chunk_off[k]};
    assign beat_end = {1'b0, distance[9:0]} + 11'd16;
    assign hit[k] = chunk_valid[k] && (chunk_xid[k] == gen_xid) && (distance[RO_W:10] == '0) && (distance[9:0] < chunk_len[k]);
    assign ends[k] = beat_end >= {1'b0, chunk_len[k]};
    assign words[k] = chunk_word[k] + distance[8:4];
  end

  // lookup stage
  logic [CHUNKS_PER_PORT-1:0]      m_hit;
  logic [CHUNKS_PER_PORT-1:0]      m_ends;
  logic [CHUNKS_PER_PORT-1:0][4:0] m_words;
  logic                            m_frame_last;
  logic                            m_discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= emit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      m_hit <= hit;
      m_ends <= ends;
      m_words <= words;
      m_frame_last <= (gen_left == '0);
      m_discard <= gen_discard || core_flush;
    end else if (core_flush) begin
      m_discard <= 1'b1;
    end
  end

  // request stage
  logic [3:0] m_chunk;
  logic [4:0] m_word;
  logic       m_free;
  logic [3:0] r_chunk;
  logic [4:0] r_word;
  logic       r_free;
  logic       r_frame_last;
  logic       r_discard;

  always_comb begin
    m_chunk = '0;
    m_word = '0;
    for (int k = 0; k < CHUNKS_PER_PORT; k++) begin
      if (m_hit[k]) begin
        m_chunk = m_chunk | 4'(k);
        m_word = m_word | m_words[k];
      end
    end
  end

  assign m_free = |(m_hit & m_ends);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r_valid <= 1'b0;
    end else if (advance) begin
      r_valid <= m_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      r_chunk <= m_chunk;
      r_word <= m_word;
      r_free <= m_free;
      r_frame_last <= m_frame_last;
      r_discard <= m_discard || core_flush;
    end else if (core_flush) begin
      r_discard <= 1'b1;
    end
  end

  assign pb_rd_valid = r_valid;
  assign pb_rd_chunk = {PORT_BIT, r_chunk};
  assign pb_rd_word = r_word;

  // read data returns two cycles after the grant
  logic       ret1_frame_last;
  logic       ret1_discard;
  logic       ret1_free;
  logic [3:0] ret1_chunk;
  logic       ret2_frame_last;
  logic       ret2_discard;
  logic       ret2_free;
  logic [3:0] ret2_chunk;
  logic       keep;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ret1_valid <= 1'b0;
      ret2_valid <= 1'b0;
    end else begin
      ret1_valid <= r_valid && pb_rd_grant;
      ret2_valid <= ret1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ret1_frame_last <= r_frame_last;
    ret1_discard <= r_discard || core_flush;
    ret1_free <= r_free;
    ret1_chunk <= r_chunk;
    ret2_frame_last <= ret1_frame_last;
    ret2_discard <= ret1_discard || core_flush;
    ret2_free <= ret1_free;
    ret2_chunk <= ret1_chunk;
  end

  assign keep = ret2_valid && !ret2_discard && !core_flush;
  assign free_valid = ret2_valid && ret2_free;
  assign free_chunk = {PORT_BIT, ret2_chunk};

  // last beat of a frame read or dropped
  assign frame_read = ret2_valid && ret2_frame_last;

  // beat stage in front of the payload FIFO
  logic [128:0]  stage_rows [STAGE_DEPTH];
  logic [2:0]    stage_head;
  logic [2:0]    stage_tail;
  logic          stage_pop;
  logic          beat_wr_ready;
  logic          beat_rd_valid;
  logic          beat_rd_ready;
  logic [128:0]  beat_rd_data;
  logic [FIFO_COUNT_W-1:0] beat_count;

  for (genvar s = 0; s < STAGE_DEPTH; s++) begin : stage
    logic row_clk;
    logic [128:0] row;

    clock_gate gate (
      .clk         (core_clk),
      .enable      (keep && (stage_tail == 3'(s))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= {ret2_frame_last, pb_rd_data};
    end

    assign stage_rows[s] = row;
  end

  assign stage_pop = (stage_count != '0) && beat_wr_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_flush) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      if (keep) begin
        stage_tail <= (stage_tail == 3'(STAGE_DEPTH - 1)) ? '0 : stage_tail + 1'b1;
      end
      if (stage_pop) begin
        stage_head <= (stage_head == 3'(STAGE_DEPTH - 1)) ? '0 : stage_head + 1'b1;
      end
      stage_count <= stage_count + 3'(keep) - 3'(stage_pop);
    end
  end

  // payload FIFO
  async_fifo #(
    .WIDTH  (129),
    .DEPTH  (FIFO_DEPTH),
    .WR_GAP (3),
    .RD_GAP (2)
  ) beat_fifo (
    .test_enable (test_enable),
    .wr_clk      (core_clk),
    .wr_reset      (core_reset_flag),
    .wr_peer_reset (mac_in_reset),
    .wr_valid    (stage_count != '0),
    .wr_ready    (beat_wr_ready),
    .wr_data     (stage_rows[stage_head]),
    .wr_count    (beat_count),
    .rd_clk      (mac_clk),
    .rd_reset      (mac_reset_flag),
    .rd_peer_reset (core_in_reset),
    .rd_valid    (beat_rd_valid),
    .rd_ready    (beat_rd_ready),
    .rd_data     (beat_rd_data)
  );

  // MAC side
  mac_port mac_side (
    .clk             (mac_clk),
    .rst_n           (mac_rst_n),
    .core_in_reset   (core_in_reset),
    .desc_fifo_valid (desc_rd_valid),
    .desc_fifo_ready (desc_rd_ready),
    .desc_fifo_data  (desc_rd_data),
    .beat_fifo_valid (beat_rd_valid),
    .beat_fifo_ready (beat_rd_ready),
    .beat_fifo_data  (beat_rd_data),
    .desc_accept     (desc_accept),
    .desc_accept_old (desc_accept_old),
    .desc_old_waiting (desc_old_waiting),
    .mac_desc_valid  (mac_desc_valid),
    .mac_desc_ready  (mac_desc_ready),
    .mac_desc_data   (mac_desc_data),
    .mac_data_valid  (mac_data_valid),
    .mac_data_ready  (mac_data_ready),
    .mac_data        (mac_data),
    .mac_data_last   (mac_data_last),
    .mac_data_abort  (mac_data_abort)
  );

  // checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!dec_valid || fi_ready)
        else $error("frame_issue: decision while not ready");
      assert (!desc_write || desc_wr_ready)
        else $error("frame_issue: descriptor not written one cycle after its decision record");
      assert (pb_rd_data_valid == ret2_valid)
        else $error("frame_issue: payload data not two cycles after the grant");
      assert (!m_valid || ($countones(m_hit) == 1))
        else $error("frame_issue: beat found in no chunk or in several");
      assert (core_flush || (beat_count <= FIFO_COUNT_W'(FIFO_DEPTH)))
        else $error("frame_issue: payload FIFO count past its depth");
      assert (!(decision_valid && (job_count == ($clog2(JOBS+1))'(JOBS))))
        else $error("frame_issue: job queue overflow");
    end
  end

endmodule
