// Regression steps for faults seen at the ports, included in tss_tb

  bit regress_on = 0;
  int regress_errors_before = 0;
  string regress_summary[$];

  // completions taken at the port
  typedef struct {
    logic [15:0] oxid;
    int status;
    int bytes;
    realtime taken_at;
  } regress_completion_t;
  regress_completion_t regress_completions[$];

  always @(posedge core_clk)
    if (regress_on && cpl_valid && cpl_ready && !scan_window)
      regress_completions.push_back('{oxid: cpl_data[15:0], status: int'(cpl_data[19:17]),
                                      bytes: int'(cpl_data[44:24]), taken_at: $realtime});

  // status of the first completion of an OX_ID taken after a time, -1 if none
  function automatic int completion_status(logic [15:0] oxid, realtime after);
    foreach (regress_completions[i])
      if (regress_completions[i].oxid == oxid && regress_completions[i].taken_at >= after &&
          regress_completions[i].status != STATUS_LIVE && regress_completions[i].status != STATUS_BAD)
        return regress_completions[i].status;
    return -1;
  endfunction

  function automatic int completion_bytes(logic [15:0] oxid, realtime after);
    foreach (regress_completions[i])
      if (regress_completions[i].oxid == oxid && regress_completions[i].taken_at >= after &&
          regress_completions[i].status != STATUS_LIVE && regress_completions[i].status != STATUS_BAD)
        return regress_completions[i].bytes;
    return -1;
  endfunction

  // ports of the ARs taken, in order
  bit regress_ar_watch = 0;
  int regress_ar_ports[$];

  always @(posedge core_clk)
    if (regress_ar_watch && axi_arvalid && axi_arready)
      regress_ar_ports.push_back(int'(axi_arid[4]));

  // R_RDY one mac_clk cycle after the MAC takes a descriptor
  // The MAC model returns R_RDY only after a frame's last beat. In this mode
  // each taken frame is put on its returning queue at once, and the second
  // entry that the model adds at the last beat is removed before it is due.
  bit early_rrdy[PORTS] = '{0, 0};
  longint early_counted[PORTS] = '{0, 0};
  FrameRecord early_frames[$];

  // The simulator takes no reference to a model's queue, so each port has its own copy.
  always @(negedge mac_clk)
    if (early_rrdy[0]) begin
      for (int i = mac0.returning.size() - 1; i >= 0; i--)
        foreach (early_frames[j])
          if (early_frames[j] == mac0.returning[i]) begin
            mac0.returning.delete(i);
            early_frames.delete(j);
            break;
          end
      while (early_counted[0] < mac0.descriptors) begin
        FrameRecord frame;
        int position;
        position = mac0.waiting_data.size() - int'(mac0.descriptors - early_counted[0]);
        frame = mac0.waiting_data[position];
        frame.rrdy_due = mac0.cycle;
        mac0.returning.push_back(frame);
        early_frames.push_back(frame);
        early_counted[0]++;
      end
    end

  always @(negedge mac_clk)
    if (early_rrdy[1]) begin
      for (int i = mac1.returning.size() - 1; i >= 0; i--)
        foreach (early_frames[j])
          if (early_frames[j] == mac1.returning[i]) begin
            mac1.returning.delete(i);
            early_frames.delete(j);
            break;
          end
      while (early_counted[1] < mac1.descriptors) begin
        FrameRecord frame;
        int position;
        position = mac1.waiting_data.size() - int'(mac1.descriptors - early_counted[1]);
        frame = mac1.waiting_data[position];
        frame.rrdy_due = mac1.cycle;
        mac1.returning.push_back(frame);
        early_frames.push_back(frame);
        early_counted[1]++;
      end
    end

  task automatic set_early_rrdy(int port, bit on);
    @(negedge mac_clk);
    early_counted[port] = (port == 0) ? mac0.descriptors : mac1.descriptors;
    early_rrdy[port] = on;
    if (!early_rrdy[0] && !early_rrdy[1])
      early_frames.delete();
  endtask

  // waits

  // until every exchange has completed; fails when nothing moves at the
  // ports for stall_ns or the whole wait passes limit_ns
  task automatic wait_done(real stall_ns, real limit_ns, string what);
    realtime start;
    realtime moved;
    longint activity;
    longint seen;
    start = $realtime;
    moved = $realtime;
    seen = -1;
    while (!all_idle()) begin
      wait_core(32);
      activity = mac0.descriptors + mac1.descriptors + mac0.beats_taken + mac1.beats_taken + axi.reads +
                 axi.beats_returned + longint'(completions_total);
      if (activity != seen) begin
        seen = activity;
        moved = $realtime;
      end
      if ($realtime - moved > stall_ns) begin
        bench_error($sformatf("%s: no frame, beat, AXI read or completion for %0.0f ns with exchanges live", what,
                              stall_ns));
        report_live();
        return;
      end
      if ($realtime - start > limit_ns) begin
        bench_error($sformatf("%s: not every exchange completed within %0.0f ns", what, limit_ns));
        report_live();
        return;
      end
    end
    wait_core(16);
  endtask

  task automatic wait_exchange(logic [15:0] oxid, real timeout_ns, output Exchange exchange);
    realtime start;
    start = $realtime;
    exchange = find_by_oxid(oxid);
    while (exchange == null && $realtime - start < timeout_ns) begin
      wait_core(1);
      exchange = find_by_oxid(oxid);
    end
  endtask

  // Posts the new descriptor in the cycle in which the old exchange's
  // completion is taken, so that it is offered in the cycle after.
  task automatic post_at_completion(logic [15:0] old_oxid, logic [15:0] new_oxid, int port, int weight, int length,
                                    int offset, real timeout_ns, output longint unsigned base,
                                    output longint taken_gap);
    realtime start;
    longint completion_cycle;
    start = $realtime;
    base = 0;
    taken_gap = -1;
    forever begin
      @(negedge core_clk);
      if (cpl_valid && cpl_ready && cpl_data[15:0] == old_oxid && int'(cpl_data[19:17]) != STATUS_LIVE &&
          int'(cpl_data[19:17]) != STATUS_BAD)
        break;
      if ($realtime - start > timeout_ns) begin
        bench_error($sformatf("OX_ID 0x%04h did not complete within %0.0f ns", old_oxid, timeout_ns));
        return;
      end
    end
    base = post(new_oxid, port, weight, length, offset);
    completion_cycle = fep.cycle;
    while (fep.queued() > 0 && $realtime - start < timeout_ns + 2000.0)
      wait_core(1);
    taken_gap = fep.last_take_cycle - completion_cycle;
  endtask

  // the first frame of an exchange must follow an AXI read of its first bytes
  task automatic check_first_read(Exchange exchange, real timeout_ns);
    realtime start;
    start = $realtime;
    while (exchange.frames_seen == 0 && !exchange.completed && $realtime - start < timeout_ns)
      @(negedge core_clk);
    if (exchange.frames_seen > 0 && !exchange.blocks_fetched.exists(exchange.base >> 9))
      bench_error($sformatf("%s: first frame at the MAC port with no AXI read of its host block 0x%010h",
                            exchange.name(), exchange.base & ~longint'(511)));
  endtask

  task automatic expect_status(logic [15:0] oxid, realtime after, int expected, string what);
    int status;
    status = completion_status(oxid, after);
    if (status != expected)
      bench_error($sformatf("%s: OX_ID 0x%04h completed with status %0d, expected %0d", what, oxid, status, expected));
  endtask

  // knobs back to their plain values; a block left busy by a failed case
  // is reset in every domain but the ring, so that later cases start clean
  task automatic regress_restore();
    mac0.data_stall = 0;
    mac1.data_stall = 0;
    mac0.desc_stall = 0;
    mac1.desc_stall = 0;
    hold_rrdy(0);
    fep.cpl_hold = 0;
    error_regions.delete();
    regress_ar_watch = 0;
    if (early_rrdy[0] || early_rrdy[1]) begin
      set_early_rrdy(0, 0);
      set_early_rrdy(1, 0);
    end
    axi_knobs(80, 8, 100, 0, 0);
    mac_knobs(0, 100, 100, 2, 0);
    mac_knobs(1, 100, 100, 2, 0);
    if (!all_idle() || axi.outstanding > 0) begin
      $display("regress: block left busy at %0.3f ns, core, mac and AXI reset", $realtime);
      pulse_resets(1, 1, 0, 1, RESET_MIN_NS);
      wait_cmd_ready();
      wait_core(100);
      hold_rrdy(0);
    end
    regress_completions.delete();
  endtask

  // ------------------------------------------------------------------
  // 1: an OX_ID reused while the old exchange's payload is in the block

  // Case A: the old exchange ends with status 4 at a mac reset while frame
  // issue still holds its decided beats.
  task automatic reuse_after_link_reset(int number, int new_port, bit other_high, int new_weight, int new_length,
                                        int wait_ns);
    logic [15:0] old_oxid;
    logic [15:0] new_oxid;
    longint unsigned new_base;
    longint gap;
    realtime start;
    realtime new_start;
    Exchange new_exchange;

    start_step($sformatf("xid_reuse A%0d", number));
    set_port(0, 2048, 2048, 3, 256, 32);
    set_port(1, 2048, 2048, 3, 256, 8);
    reload_credit();
    mac0.data_stall = 1;
    start = $realtime;
    old_oxid = free_oxid();
    new_oxid = other_high ? {old_oxid[15:11] ^ 5'h15, old_oxid[10:0]} : old_oxid;
    void'(post(old_oxid, 0, 15, 65536, 64 * $urandom_range(15)));
    wait_descriptors(0, 2, 20000.0);
    #(real'(wait_ns));
    fork
      post_at_completion(old_oxid, new_oxid, new_port, new_weight, new_length, 64 * $urandom_range(15), 20000.0,
                         new_base, gap);
      begin
        pulse_resets(0, 1, 0, 0, RESET_MIN_NS);
        #20.0;
        mac0.data_stall = 0;
      end
    join
    wait_exchange(new_oxid, 100.0, new_exchange);
    if (new_exchange == null) begin
      bench_error($sformatf("xid_reuse A%0d: the descriptor for OX_ID 0x%04h was not taken", number, new_oxid));
    end else begin
      check_first_read(new_exchange, 20000.0);
      wait_done(20000.0, 60000.0, $sformatf("xid_reuse A%0d", number));
    end
    new_start = (new_exchange == null) ? $realtime : new_exchange.accept_time;
    expect_status(old_oxid, start, STATUS_LINK_RESET, $sformatf("xid_reuse A%0d, old exchange", number));
    expect_status(new_oxid, new_start, STATUS_DONE, $sformatf("xid_reuse A%0d, new exchange", number));
    $display("regress xid_reuse A%0d: 0x%04h on port 0 (mac reset %0d ns after its second frame) ended with status %0d after %0d bytes; 0x%04h on port %0d, %0d bytes, taken %0d cycle(s) after it: status %0d",
             number, old_oxid, wait_ns, completion_status(old_oxid, start), completion_bytes(old_oxid, start),
             new_oxid, new_port, new_length, gap, completion_status(new_oxid, new_start));
    regress_restore();
  endtask

  // Case B: the old exchange ends with status 0 or 3 while its beats still
  // wait for macN_data_ready, its R_RDYs having come back as each
  // descriptor was taken.
  task automatic reuse_with_beats_waiting(int number, int port, int length, bit read_error, int new_port,
                                          bit other_high, int new_length, int rise_ns);
    logic [15:0] old_oxid;
    logic [15:0] new_oxid;
    longint unsigned base;
    longint unsigned new_base;
    longint gap;
    realtime start;
    realtime new_start;
    Exchange old_exchange;
    Exchange new_exchange;

    start_step($sformatf("xid_reuse B%0d", number));
    set_port(port, 2048, 2048, 3, 256, 8);
    set_port(1 - port, 2048, 2048, 3, 256, 8);
    reload_credit();
    if (port == 0)
      mac0.data_stall = 1;
    else
      mac1.data_stall = 1;
    set_early_rrdy(port, 1);
    start = $realtime;
    old_oxid = free_oxid();
    new_oxid = other_high ? {old_oxid[15:11] ^ 5'h0a, old_oxid[10:0]} : old_oxid;
    base = post(old_oxid, port, 15, length, read_error ? 0 : 64 * $urandom_range(15));
    // a late error beat in the chunk at RO 6,144, after three frames are decided
    if (read_error)
      error_regions.push_back('{first: base + 6144, last: base + 6175, response: 2'b10, delay: 1500});
    wait_exchange(old_oxid, 1000.0, old_exchange);
    fork
      post_at_completion(old_oxid, new_oxid, new_port, 1, new_length, 64 * $urandom_range(15), 20000.0, new_base,
                         gap);
      begin
        // data_ready rises after the reuse, or after 10 us if the old
        // exchange waits for its beats to leave
        realtime wait_start;
        wait_start = $realtime;
        while ((find_by_oxid(new_oxid) == null || find_by_oxid(new_oxid) == old_exchange) &&
               $realtime - wait_start < 10000.0)
          wait_core(1);
        #(real'(rise_ns));
        mac0.data_stall = 0;
        mac1.data_stall = 0;
      end
    join
    wait_exchange(new_oxid, 100.0, new_exchange);
    if (new_exchange == null || new_exchange == old_exchange) begin
      bench_error($sformatf("xid_reuse B%0d: the descriptor for OX_ID 0x%04h was not taken", number, new_oxid));
    end else begin
      check_first_read(new_exchange, 20000.0);
      wait_done(20000.0, 60000.0, $sformatf("xid_reuse B%0d", number));
    end
    new_start = (new_exchange == null || new_exchange == old_exchange) ? $realtime : new_exchange.accept_time;
    expect_status(old_oxid, start, read_error ? STATUS_READ_ERROR : STATUS_DONE,
                  $sformatf("xid_reuse B%0d, old exchange", number));
    expect_status(new_oxid, new_start, STATUS_DONE, $sformatf("xid_reuse B%0d, new exchange", number));
    $display("regress xid_reuse B%0d: 0x%04h on port %0d, %0d bytes, ended with status %0d after %0d bytes; 0x%04h on port %0d, %0d bytes, taken %0d cycle(s) after it: status %0d",
             number, old_oxid, port, length, completion_status(old_oxid, start), completion_bytes(old_oxid, start),
             new_oxid, new_port, new_length, gap, completion_status(new_oxid, new_start));
    regress_restore();
  endtask

  task automatic regress_xid_reuse();
    // new port, other high bits, weight, length
    int cases_a[4][4] = '{'{0, 0, 15, 12000}, '{1, 1, 1, 1}, '{0, 1, 2, 5000}, '{1, 0, 15, 700}};
    // port, length, read error, new port, other high bits, new length
    int cases_b[4][6] = '{'{0, 4096, 0, 0, 0, 6000},
                          '{1, 12288, 0, 1, 1, 12000},
                          '{0, 8192, 1, 0, 0, 3000},
                          '{1, 8192, 0, 0, 1, 1}};
    for (int i = 0; i < 4; i++)
      reuse_after_link_reset(i + 1, cases_a[i][0], cases_a[i][1], cases_a[i][2], cases_a[i][3],
                             200 + $urandom_range(2800));
    for (int i = 0; i < 4; i++)
      reuse_with_beats_waiting(i + 1, cases_b[i][0], cases_b[i][1], cases_b[i][2], cases_b[i][3], cases_b[i][4],
                               cases_b[i][5], 500 + $urandom_range(2500));
    check_port_counters(0);
    check_port_counters(1);
  endtask

  // ------------------------------------------------------------------
  // 2: limit writes while exchanges wait

  // Case A: every head's next one-frame visit is staged at max_frame 1,024
  // and the port waits at credit 0 when a limit is written. The restart
  // releases all 16 chunks, so with the credit still at 0 the walker must
  // stage exactly 16 chunks again. A chunk left over from before the write
  // would show as a missing read here and as a chunk found twice later.
  task automatic limit_write_staged(int number, int port, logic [7:0] register, int value, int length);
    logic [15:0] oxids[6];
    realtime start;
    realtime quiet;
    longint frames_start;
    longint reads_start;
    longint frames_before;
    longint reads_before;
    longint reads;
    int restaged;

    start_step($sformatf("limit_raise A%0d", number));
    set_port(port, 2048, 1024, 3, 1, 1);
    reload_credit();
    axi_knobs(20, 0, 100, 0, 0);
    hold_rrdy(1);
    start = $realtime;
    frames_start = (port == 0) ? mac0.descriptors : mac1.descriptors;
    reads_start = axi.reads;
    for (int i = 0; i < 6; i++) begin
      oxids[i] = free_oxid();
      void'(post(oxids[i], port, 1, length, 448));
    end
    #8000.0;
    frames_before = (port == 0) ? mac0.descriptors : mac1.descriptors;
    reads_before = axi.reads;
    regress_ar_ports.delete();
    regress_ar_watch = 1;
    reg_write(port_base(port) + register, 16'(value));
    case (register)
      REG_MAX_FRAME: max_frame[port] = value;
      REG_QUANTUM_UNIT: quantum_unit[port] = value;
      default: seq_frame_limit[port] = value;
    endcase

    // restaging at credit 0
    reads = axi.reads;
    quiet = $realtime;
    while ($realtime - quiet < 1000.0 && $realtime - start < 30000.0) begin
      wait_core(16);
      if (axi.reads != reads) begin
        reads = axi.reads;
        quiet = $realtime;
      end
    end
    regress_ar_watch = 0;
    restaged = 0;
    foreach (regress_ar_ports[i])
      if (regress_ar_ports[i] == port)
        restaged++;
    if (restaged != 16)
      bench_error($sformatf("limit_raise A%0d: port %0d staged %0d chunks after the staging restart with its credit at 0, expected 16",
                            number, port, restaged));

    hold_rrdy(0);
    wait_done(20000.0, 150000.0, $sformatf("limit_raise A%0d", number));
    for (int i = 0; i < 6; i++)
      expect_status(oxids[i], start, STATUS_DONE, $sformatf("limit_raise A%0d", number));
    $display("regress limit_raise A%0d: write of %0d to port %0d register 0x%02h with %0d frame(s) out and %0d AXI reads; %0d chunks staged again at credit 0; %0d frames and %0d reads after it",
             number, value, port, port_base(port) + register, frames_before - frames_start, reads_before - reads_start,
             restaged, ((port == 0) ? mac0.descriptors : mac1.descriptors) - frames_before, axi.reads - reads_before);
    regress_restore();
    set_port(port, 2048, 2048, 3, 256, 8);
    reload_credit();
  endtask

  // Case B: a visit suspended with 28 deficit units left, and max_frame
  // raised from 64 before it resumes. The resumed frame at RO 1,600 may be
  // of the old or the new size, and it is the last of its sequence.
  int resumed_length = 0;
  bit resumed_last = 0;
  bit resumed_stop = 0;

  task automatic watch_resumed_frame(int port, Exchange exchange, int ro, int old_frame, int new_frame,
                                     real timeout_ns);
    realtime start;
    bit offered;
    logic [63:0] desc;
    int length;
    start = $realtime;
    resumed_length = 0;
    forever begin
      @(negedge mac_clk);
      offered = (port == 0) ? (mac0_desc_valid && mac0_desc_ready) : (mac1_desc_valid && mac1_desc_ready);
      desc = (port == 0) ? mac0_desc_data : mac1_desc_data;
      if (offered && desc[15:0] == exchange.oxid && int'(desc[51:32]) == ro)
        break;
      if ($realtime - start > timeout_ns || exchange.completed || resumed_stop)
        return;
    end
    length = int'(desc[62:52]) + 1;
    resumed_length = length;
    resumed_last = desc[63];
    if (length != min_int(old_frame, exchange.length - ro) && length != min_int(new_frame, exchange.length - ro))
      bench_error($sformatf("%s: resumed frame at RO %0d has %0d bytes, neither the old max_frame %0d nor the new %0d",
                            exchange.name(), ro, length, old_frame, new_frame));
    if (!desc[63])
      bench_error($sformatf("%s: resumed frame at RO %0d with %0d deficit units is not the last of its sequence",
                            exchange.name(), ro, exchange.deficit));
    // the scoreboard takes this frame at its own size with the deficit set to 0 after it
    max_frame[port] = length;
    exchange.deficit = units(length);
    @(negedge mac_clk);
    max_frame[port] = new_frame;
  endtask

  task automatic limit_raise_suspended(int number, int port, int new_frame);
    logic [15:0] oxid;
    logic [15:0] other;
    longint unsigned base;
    realtime start;
    Exchange exchange;
    bit seen;
    int frames_at_write;
    int deficit_at_write;

    start_step($sformatf("limit_raise B%0d", number));
    set_port(port, 2048, 64, 3, 256, 8);
    set_port(1 - port, 2048, 2048, 3, 256, 8);
    reload_credit();
    start = $realtime;
    oxid = free_oxid();
    base = post(oxid, port, 1, 8192, 448);
    error_regions.push_back('{first: base + 1600, last: base + 1631, response: 2'b00, delay: 4000});
    wait_exchange(oxid, 1000.0, exchange);
    if (exchange == null) begin
      bench_error($sformatf("limit_raise B%0d: OX_ID 0x%04h not taken", number, oxid));
      regress_restore();
      return;
    end

    // max_frame raised once the frame at RO 1,536 is at the MAC
    seen = 0;
    for (int waited = 0; waited < 20000 && !seen; waited++) begin
      @(posedge mac_clk);
      if (port == 0)
        seen = mac0_desc_valid && mac0_desc_ready && mac0_desc_data[15:0] == oxid && mac0_desc_data[51:32] == 20'd1536;
      else
        seen = mac1_desc_valid && mac1_desc_ready && mac1_desc_data[15:0] == oxid && mac1_desc_data[51:32] == 20'd1536;
    end
    if (!seen)
      bench_error($sformatf("limit_raise B%0d: frame at RO 1,536 of OX_ID 0x%04h not seen", number, oxid));
    wait_mac(2);
    frames_at_write = exchange.frames_seen;
    deficit_at_write = exchange.deficit;
    reg_write(port_base(port) + REG_MAX_FRAME, 16'(new_frame));
    max_frame[port] = new_frame;
    other = free_oxid();
    void'(post(other, port, 2, 3000));
    resumed_stop = 0;
    fork
      watch_resumed_frame(port, exchange, 1600, 64, new_frame, 60000.0);
      begin
        wait_done(30000.0, 80000.0, $sformatf("limit_raise B%0d", number));
        resumed_stop = 1;
      end
    join
    if (resumed_length == 0)
      bench_error($sformatf("limit_raise B%0d: no frame of OX_ID 0x%04h at RO 1,600 after max_frame was raised",
                            number, oxid));
    expect_status(oxid, start, STATUS_DONE, $sformatf("limit_raise B%0d", number));
    expect_status(other, start, STATUS_DONE, $sformatf("limit_raise B%0d, other exchange", number));
    $display("regress limit_raise B%0d: port %0d, max_frame 64 to %0d after %0d frames with %0d deficit units; frame at RO 1,600: %0d bytes, last %0d; status %0d, other exchange %0d",
             number, port, new_frame, frames_at_write, deficit_at_write, resumed_length, resumed_last,
             completion_status(oxid, start), completion_status(other, start));
    regress_restore();
    set_port(port, 2048, 2048, 3, 256, 8);
  endtask

  task automatic regress_limit_raise();
    limit_write_staged(1, 1, REG_MAX_FRAME, 2048, 65536);
    limit_write_staged(2, 1, REG_SEQ_FRAME_LIMIT, 4, 16384);
    limit_write_staged(3, 1, REG_QUANTUM_UNIT, 1024, 16384);
    limit_write_staged(4, 0, REG_MAX_FRAME, 2048, 8192);
    limit_raise_suspended(1, 0, 2048);
    limit_raise_suspended(2, 1, 1024);
    check_port_counters(0);
    check_port_counters(1);
  endtask

  // ------------------------------------------------------------------
  // 3: error release of an exchange that decided nothing, and a held report

  task automatic error_before_decision(int number, int port, bit core_reset);
    logic [15:0] oxid;
    logic [15:0] long_oxid;
    longint unsigned base;
    longint unsigned new_base;
    longint gap;
    longint reads;
    realtime start;
    realtime quiet;
    realtime errored_start;
    Exchange first_exchange;
    Exchange exchange;
    Exchange long_exchange;
    int fetched;

    start_step($sformatf("error_release %0d", number));
    set_port(port, 2048, 2048, 3, 256, 8);
    axi_knobs(40, 0, 100, 0, 0);
    start = $realtime;
    oxid = free_oxid();
    void'(post(oxid, port, 15, 4096));
    wait_exchange(oxid, 1000.0, first_exchange);
    if (core_reset) begin
      wait_done(20000.0, 20000.0, $sformatf("error_release %0d, first exchange", number));
      pulse_resets(1, 0, 0, 0, RESET_MIN_NS);
      wait_cmd_ready();
      wait_core(50);
      base = post(oxid, port, 15, 8192);
      gap = -1;
    end else begin
      post_at_completion(oxid, oxid, port, 15, 8192, 0, 20000.0, base, gap);
    end
    // the first R beat of the new exchange answers SLVERR
    error_regions.push_back('{first: base, last: base + 31, response: 2'b10, delay: 0});
    exchange = find_by_oxid(oxid);
    for (int waited = 0; waited < 1000 && (exchange == null || exchange == first_exchange); waited++) begin
      wait_core(1);
      exchange = find_by_oxid(oxid);
    end
    errored_start = (exchange == null || exchange == first_exchange) ? $realtime : exchange.accept_time;
    wait_done(20000.0, 20000.0, $sformatf("error_release %0d, errored exchange", number));
    expect_status(oxid, errored_start, STATUS_READ_ERROR, $sformatf("error_release %0d", number));
    error_regions.delete();

    // a long exchange with the MAC holding its descriptors takes every chunk of the port
    if (port == 0)
      mac0.desc_stall = 1;
    else
      mac1.desc_stall = 1;
    long_oxid = free_oxid();
    void'(post(long_oxid, port, 15, 65536));
    wait_exchange(long_oxid, 1000.0, long_exchange);
    reads = -1;
    quiet = $realtime;
    while ($realtime - quiet < 1500.0 && $realtime - start < 60000.0) begin
      wait_core(16);
      if (axi.reads != reads) begin
        reads = axi.reads;
        quiet = $realtime;
      end
    end
    fetched = (long_exchange == null) ? 0 : long_exchange.blocks_fetched.size();
    if (fetched != 16)
      bench_error($sformatf("error_release %0d: port %0d: a 65,536-byte exchange got %0d AXI reads with the MAC holding its descriptors, expected 16",
                            number, port, fetched));
    mac0.desc_stall = 0;
    mac1.desc_stall = 0;
    wait_done(20000.0, 60000.0, $sformatf("error_release %0d", number));
    $display("regress error_release %0d: port %0d, OX_ID 0x%04h reused %s, status %0d with %0d bytes; then %0d reads for a 65,536-byte exchange",
             number, port, oxid, core_reset ? "after a core reset" : $sformatf("%0d cycle(s) after its completion", gap),
             completion_status(oxid, errored_start), completion_bytes(oxid, errored_start), fetched);
    regress_restore();
  endtask

  // Report held: refusals held by cpl_ready fill the completion queue and a
  // one-frame exchange's last close waits behind them, so a read-error report
  // stays in the block while its exchange ends a visit. With a quantum of 768
  // bytes and 512-byte frames the first visit's staging reads one block past
  // its frame, and that block's first beat answers SLVERR once. Read again
  // after the visit it is clean, but the exchange still owes status 3.
  task automatic error_report_waiting(int number, int port);
    logic [15:0] oxid;
    logic [15:0] blocker;
    longint unsigned base;
    longint error_beats;
    realtime start;
    realtime waited;
    Exchange exchange;
    int frames_waiting;

    start_step($sformatf("error_release %0d", number));
    set_port(port, 768, 512, 3, 256, 8);
    set_port(1 - port, 2048, 2048, 3, 256, 8);
    axi_knobs(40, 0, 100, 0, 0);
    start = $realtime;

    // completion queue filled by refusals of weight 0
    fep.cpl_hold = 1;
    for (int i = 0; i < 5; i++)
      void'(post(free_oxid(), port, 0, 512));
    while (fep.queued() > 0 && $realtime - start < 2000.0)
      wait_core(1);
    wait_core(20);
    blocker = free_oxid();
    void'(post(blocker, 1 - port, 1, 64));
    wait_descriptors(1 - port, 1, 2000.0);
    #300.0;

    oxid = free_oxid();
    base = post(oxid, port, 1, 8192);
    error_regions.push_back('{first: base, last: base + 511, response: 2'b00, delay: 400});
    error_regions.push_back('{first: base + 512, last: base + 543, response: 2'b10, delay: 0});
    error_beats = axi.error_beats;
    waited = $realtime;
    while (axi.error_beats == error_beats && $realtime - waited < 5000.0)
      wait_core(1);
    error_regions.delete();
    if (axi.error_beats == error_beats)
      bench_error($sformatf("error_release %0d: no error beat for OX_ID 0x%04h", number, oxid));

    // the completion port opens 200 ns after the first visit's frame
    wait_exchange(oxid, 100.0, exchange);
    wait_descriptors(port, 1, 5000.0);
    #200.0;
    frames_waiting = (exchange == null) ? 0 : exchange.frames_seen;
    fep.cpl_hold = 0;
    wait_done(20000.0, 40000.0, $sformatf("error_release %0d", number));
    expect_status(oxid, start, STATUS_READ_ERROR, $sformatf("error_release %0d", number));
    expect_status(blocker, start, STATUS_DONE, $sformatf("error_release %0d, other port", number));
    $display("regress error_release %0d: port %0d, OX_ID 0x%04h with its read-error report held, %0d frame(s) sent by then, status %0d with %0d bytes",
             number, port, oxid, frames_waiting, completion_status(oxid, start), completion_bytes(oxid, start));
    regress_restore();
    set_port(port, 2048, 2048, 3, 256, 8);
  endtask

  task automatic regress_error_release();
    error_before_decision(1, 0, 0);
    error_before_decision(2, 1, 0);
    error_before_decision(3, 0, 1);
    error_report_waiting(4, 0);
    error_report_waiting(5, 1);
    check_port_counters(0);
    check_port_counters(1);
  endtask

  // ------------------------------------------------------------------
  // 4: AR turns after an uncontested AR

  task automatic ar_turn_case(int number, int first, int delay_ns);
    string order;
    int errors;
    realtime start;

    start_step($sformatf("ar_turn %0d", number));
    set_port(0, 2048, 2048, 3, 256, 8);
    set_port(1, 2048, 2048, 3, 256, 8);
    axi_knobs(80, 8, 0, 0, 0);
    mac0.desc_stall = 1;
    mac1.desc_stall = 1;
    wait_core(4);
    start = $realtime;
    regress_ar_ports.delete();
    regress_ar_watch = 1;
    void'(post(free_oxid(), first, 15, 65536));
    #(real'(delay_ns));
    void'(post(free_oxid(), 1 - first, 15, 65536));
    wait_until(start + 3000.0);

    // one AR taken every 50 core cycles
    for (int i = 0; i < 28; i++) begin
      @(negedge core_clk);
      axi.arready_percent = 100;
      @(posedge core_clk);
      #0.1;
      axi.arready_percent = 0;
      wait_core(49);
    end
    regress_ar_watch = 0;
    order = "";
    errors = 0;
    foreach (regress_ar_ports[i]) begin
      order = {order, (regress_ar_ports[i] == 0) ? "0" : "1"};
      if (i > 0 && regress_ar_ports[i] == regress_ar_ports[i - 1])
        errors++;
    end
    $display("regress ar_turn %0d: port %0d first, port %0d %0d ns later: AR ports %s", number, first, 1 - first,
             delay_ns, order);
    if (regress_ar_ports.size() < 28)
      bench_error($sformatf("ar_turn %0d: %0d ARs taken in 28 pulses of axi_arready", number,
                            regress_ar_ports.size()));
    if (delay_ns > 0 && regress_ar_ports.size() > 0 && regress_ar_ports[0] != first)
      bench_error($sformatf("ar_turn %0d: first AR from port %0d, whose walker read second", number,
                            regress_ar_ports[0]));
    if (errors > 0)
      bench_error($sformatf("ar_turn %0d: AR ports %s, %0d times the same port twice while both walkers waited",
                            number, order, errors));
    axi.arready_percent = 100;
    mac0.desc_stall = 0;
    mac1.desc_stall = 0;
    wait_done(20000.0, 60000.0, $sformatf("ar_turn %0d", number));
    regress_restore();
  endtask

  task automatic regress_ar_turn();
    int delays[3] = '{0, 200, 600};
    for (int first = 0; first < 2; first++)
      for (int i = 0; i < 3; i++)
        ar_turn_case(3 * first + i + 1, first, (i == 1) ? 20 + $urandom_range(360) : delays[i]);
    check_port_counters(0);
    check_port_counters(1);
  endtask

  // ------------------------------------------------------------------
  // 5: a ring packet cut by a new header

  // A read or write packet to this node of cut_words words, and right
  // behind it a full packet, whose answer is returned.
  task automatic ring_cut(int cut_words, bit old_write, logic [7:0] old_address, logic [15:0] old_value,
                          bit new_write, logic [7:0] new_address, logic [15:0] new_value, output logic [15:0] data,
                          output logic [1:0] status);
    ring.packets_queued++;
    ring.words_queued.push_back({1'b1, NODE_ID, old_write, 1'b0, old_address});
    for (int w = 1; w < cut_words; w++)
      ring.words_queued.push_back((w == 1) ? {1'b0, old_value} : (w >= 8) ? 17'h0 : {1'b0, 16'($urandom)});
    reg_access(new_write, new_address, new_value, data, status);
  endtask

  task automatic regress_ring_cut();
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] value;
    logic [15:0] open_value;
    logic [1:0] status;
    logic [7:0] address;
    bit write;
    int failures[10];
    int taken_writes;

    start_step("ring_cut");
    taken_writes = 0;
    for (int cut = 1; cut <= 9; cut++) begin
      failures[cut] = 0;
      for (int kind = 0; kind < 2; kind++)
        for (int target = 0; target < 4; target++) begin
          // new packet: read of id, read of two port registers, write of one
          write = (target == 3);
          value = 0;
          case (target)
            0: begin
              address = REG_ID;
              expected = 16'h7551;
            end
            1: begin
              address = port_base(0) + REG_QUANTUM_UNIT;
              expected = 16'(quantum_unit[0]);
            end
            2: begin
              address = port_base(1) + REG_INITIAL_CREDIT;
              expected = 16'(initial_credit[1]);
            end
            default: begin
              address = port_base(0) + REG_SEQ_FRAME_LIMIT;
              value = 16'(100 + 10 * cut + kind);
              expected = value;
            end
          endcase
          ring_cut(cut, kind == 1, (kind == 1) ? port_base(1) + REG_OPEN_LIMIT : port_base(0) + REG_MAX_FRAME, 16'd2,
                   write, address, value, data, status);
          if (status != RING_OK || data != expected) begin
            string old_kind;
            string new_kind;
            old_kind = (kind == 1) ? "write" : "read";
            new_kind = write ? "write" : "read";
            failures[cut]++;
            bench_error($sformatf("ring_cut: %s packet cut by a new header at word %0d, %s of 0x%02h answered status %0d, data 0x%04h, expected 1 and 0x%04h",
                                  old_kind, cut, new_kind, address, status, data, expected));
          end
          if (write && status == RING_OK)
            seq_frame_limit[0] = int'(value);

          // the cut write to open_limit takes effect or not
          if (kind == 1) begin
            reg_read(port_base(1) + REG_OPEN_LIMIT, open_value);
            if (open_value != 16'd2 && open_value != 16'(open_limit[1]))
              bench_error($sformatf("ring_cut: open_limit of port 1 reads %0d after a cut write of 2 over %0d",
                                    open_value, open_limit[1]));
            if (open_value == 16'd2) begin
              taken_writes++;
              reg_write(port_base(1) + REG_OPEN_LIMIT, 16'(open_limit[1]));
            end
          end
        end
    end
    reg_write(port_base(0) + REG_SEQ_FRAME_LIMIT, 16'd256);
    seq_frame_limit[0] = 256;
    begin
      string line;
      line = "";
      for (int cut = 1; cut <= 9; cut++)
        line = {line, $sformatf(" %0d:%0d", cut, failures[cut])};
      $display("regress ring_cut: answers wrong of 8 by the word of the new header%s; %0d of 36 cut writes took effect",
               line, taken_writes);
    end

    // traffic still runs
    post_traffic(2, 1024, 4096);
    wait_done(20000.0, 40000.0, "ring_cut traffic");
  endtask

  // ------------------------------------------------------------------

  task automatic test_regress();
    int only;
    string names[6] = '{"", "xid_reuse", "limit_raise", "error_release", "ar_turn", "ring_cut"};
    if (!$value$plusargs("regress_step=%d", only))
      only = 0;
    if (only < 0 || only > 5) begin
      bench_error($sformatf("regress: no step %0d, steps are 1 to 5", only));
      return;
    end
    regress_on = 1;
    axi_knobs(80, 8, 100, 0, 0);
    mac_knobs(0, 100, 100, 2, 0);
    mac_knobs(1, 100, 100, 2, 0);
    for (int number = 1; number <= 5; number++)
      if (only == 0 || only == number) begin
        // every step starts from a reset block, so that it runs alone as in the whole run
        pulse_resets(1, 1, 0, 1, RESET_MIN_NS);
        wait_cmd_ready();
        wait_core(100);
        regress_errors_before = error_count;
        case (number)
          1: regress_xid_reuse();
          2: regress_limit_raise();
          3: regress_error_release();
          4: regress_ar_turn();
          default: regress_ring_cut();
        endcase
        regress_restore();
        if (error_count == regress_errors_before)
          regress_summary.push_back($sformatf("regress step %0d %s: PASS", number, names[number]));
        else
          regress_summary.push_back($sformatf("regress step %0d %s: FAIL (%0d errors)", number, names[number],
                                              error_count - regress_errors_before));
        $display("%s", regress_summary[$]);
      end
    if (only == 0)
      foreach (regress_summary[i])
        $display("%s", regress_summary[i]);
  endtask
