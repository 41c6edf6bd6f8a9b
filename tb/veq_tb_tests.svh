// Equalizer testbench runs

  task automatic program_mu(int lin_low, int lin_high, int pair_low, int pair_high);
    reg_write(ADDR_MU, random_word() & 32'hFFFF_F0F0 | 32'(random_range(lin_low, lin_high))
                       | 32'(random_range(pair_low, pair_high)) << 8);
  endtask

  // Sustained traffic with a capture and a pass, and the figures
  task automatic run_workload();
    master_t trained;
    stream_mode = STREAM_PAM4;
    start_up();
    note("programming trim, taps, pair entries and slicer");
    program_trim(6, 104, 152);
    program_masters(96, 160, 40, 64);
    program_slicer(512);
    program_mu(0, 4, 4, 9);
    load();
    measure_rate = 1'b1;
    wait_blocks(200);

    note("capture");
    capture();
    read_capture(capture_reads >= 0 ? capture_reads : 72, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20,
                 "workload capture");
    trained = reference_pass(master);

    pass_run(1'b1, 1'b0);
    pass_finish(trained);
    check_masters("workload pass");

    note("slicer and trim changes in traffic");
    reg_write(threshold_address(1), 32'(random_range(-256, 256)));
    reg_write(level_address(2), 32'(RESET_LEVEL[2] + random_range(-256, 256)));
    reg_write(offset_address(random_range(0, POSITIONS - 1)), 32'(random_range(-6, 6)));
    reg_write(gain_address(random_range(0, POSITIONS - 1)), 32'(random_range(104, 152)));
    wait_blocks(300);
    measure_rate = 1'b0;

    // The pass rate is printed to two places, the precision of sampling it through the crossing
    if (window_cycles > 0 && pass_rate > 0.0 && latency >= 0 && tx_latency >= 0) begin
      $display("FIGURE decisions_per_cycle %0.2f", 72.0 * window_valid / window_cycles);
      $display("FIGURE lms_cycles_per_position %0.2f", pass_rate);
      $display("FIGURE adc_to_decision_cycles %0d", latency);
      $display("FIGURE tx_feedthrough_cycles %0d", tx_latency);
    end else begin
      fail("a figure of the workload was not measured");
    end
  endtask

  // The model's vectors, then impulses at the slice edges
  logic [BLOCK_BITS-1:0] vector_file [CAPTURE_WORDS];
  logic [47:0] register_file [4096];
  logic [2*POSITIONS-1:0] decision_file [CAPTURE_WORDS];

  task automatic play_vectors(string folder);
    int writes;
    int prior;
    for (int i = 0; i < CAPTURE_WORDS; i++) begin
      vector_file[i] = 'x;
      decision_file[i] = 'x;
    end
    for (int i = 0; i < 4096; i++)
      register_file[i] = '1;
    $readmemh({folder, "/adc_blocks.hex"}, vector_file);
    $readmemh({folder, "/registers.hex"}, register_file);
    $readmemh({folder, "/decisions.hex"}, decision_file);
    if ($isunknown(vector_file[CAPTURE_WORDS-1]) || $isunknown(decision_file[CAPTURE_WORDS-1])) begin
      fail($sformatf("%s: adc_blocks.hex or decisions.hex is missing or has fewer than 64 lines", folder));
      return;
    end
    note($sformatf("vectors from %s", folder));

    // Play the blocks cyclically from line 0
    check_vectors = 1'b0;
    for (int i = 0; i < CAPTURE_WORDS; i++) begin
      vector_blocks[i] = vector_file[i];
      vector_decisions[i] = decision_file[i];
    end
    vector_count = CAPTURE_WORDS;
    vector_index = 0;
    stream_mode = STREAM_VECTORS;

    writes = 0;
    for (int i = 0; i < 4096 && register_file[i][47:32] != 16'hFFFF; i++) begin
      reg_write({16'h0, register_file[i][47:32]}, register_file[i][31:0]);
      writes++;
    end
    note($sformatf("%s: %0d register writes, then load", folder, writes));
    load();
    prior = vector_blocks_checked;
    check_vectors = 1'b1;
    wait_blocks(3 * CAPTURE_WORDS + 20);
    check_vectors = 1'b0;
    if (vector_blocks_checked - prior < 2 * CAPTURE_WORDS)
      fail($sformatf("%s: only %0d blocks compared with decisions.hex", folder, vector_blocks_checked - prior));
  endtask

  task automatic impulse(int position, int raw, int background);
    logic [BLOCK_BITS-1:0] quiet;
    logic [BLOCK_BITS-1:0] pulse;
    for (int k = 0; k < POSITIONS; k++)
      quiet[RAW_WIDTH*k +: RAW_WIDTH] = 7'(background);
    pulse = quiet;
    pulse[RAW_WIDTH*position +: RAW_WIDTH] = 7'(raw);
    block_queue.push_back(quiet);
    block_queue.push_back(pulse);
    block_queue.push_back(quiet);
    block_queue.push_back(quiet);
  endtask

  task automatic run_vectors();
    int edges [8] = '{16, 17, 34, 35, 52, 53, 70, 71};
    int prior;
    stream_mode = STREAM_RANDOM;
    start_up();
    play_vectors("tests/cases/vectors");
    play_vectors("tests/cases/vectors_impulse");

    // Impulses with full-range taps and pair entries
    note("impulses at each slice's last two positions, full-range coefficients");
    stream_mode = STREAM_RANDOM;
    for (int k = 0; k < POSITIONS; k++) begin
      reg_write(offset_address(k), 32'h0);
      reg_write(gain_address(k), 32'd128);
    end
    program_masters(-512, 511, 511, 511);
    program_slicer(4096);
    load();
    wait_blocks(SETTLE_MARGIN);
    prior = directed_checked;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        impulse(edges[i], round == 1 ? 0 : 127, 64);
        impulse(edges[i], random_range(0, 127), random_range(40, 88));
      end
      if (round == 1) begin
        program_masters(-512, 511, 511, 511);
        load();
        wait_blocks(SETTLE_MARGIN);
      end
    end
    wait_blocks(block_queue.size() + 40);
    note($sformatf("impulse blocks compared: %0d", directed_checked - prior));
    if (directed_checked - prior < 180)
      fail($sformatf("only %0d of 192 impulse blocks were compared, %0d inside change windows",
                     directed_checked - prior, directed_skipped));

    // Live values at the rounding clamp, all high and then mixed
    note("masters at the rounding clamp");
    for (int round = 0; round < 2; round++) begin
      program_clamped(round == 0);
      load();
      wait_blocks(60);
    end
  endtask

  // The largest masters round to 512 and must clamp to 511
  localparam int CLAMP_EDGE = (511 << 14) + (1 << 13);

  task automatic program_clamped(bit all_high);
    int values [5] = '{MASTER_MAX, CLAMP_EDGE, CLAMP_EDGE - 1, MASTER_MIN, -CLAMP_EDGE};
    for (int k = 0; k < TAPS; k++)
      reg_write(tap_address(k), 32'(values[all_high ? k % 2 : random_range(0, 4)]));
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < ENTRIES; a += 5)
        reg_write(pair_address(p, a), 32'(values[all_high ? a % 2 : random_range(0, 4)]));
  endtask

  // Register reset values, every register kind, every ERROR case
  task automatic check_all_registers(string what);
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_MU);
    for (int t = 0; t < 3; t++)
      reg_check(threshold_address(t));
    for (int l = 0; l < 4; l++)
      reg_check(level_address(l));
    reg_check(ADDR_PASS_COUNT);
    for (int k = 0; k < POSITIONS; k++) begin
      reg_check(offset_address(k));
      reg_check(gain_address(k));
    end
    for (int k = 0; k < TAPS; k++)
      reg_check(tap_address(k));
    for (int p = 0; p < PAIRS; p++)
      for (int a = 0; a < ENTRIES; a++)
        reg_check(pair_address(p, a));
    note($sformatf("%s: every register read back", what));
  endtask

  task automatic write_and_check(logic [31:0] address);
    reg_write(address, random_word());
    reg_check(address);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int ok_waits;
    int load_refused;
    int capture_refused;
    bit clearing_seen;
    real released;
    int early;
    ahb_transfer_t list [$];
    logic [31:0] unmapped [] = '{32'h0034, 32'h0038, 32'h001C, 32'h0040, 32'h00FC, 32'h0220, 32'h02FC, 32'h0420,
                                 32'h07FC, 32'h0824, 32'h0FFC, 32'h1000 + 64 * PAIRS, 32'h3FFC, 32'h8800, 32'hFFFC, 32'h2000};
    stream_mode = STREAM_RANDOM;
    start_up();

    note("reset values");
    check_all_registers("after reset");

    note("every register kind written and read");
    write_and_check(ADDR_MU);
    for (int t = 0; t < 3; t++)
      write_and_check(threshold_address(t));
    for (int l = 0; l < 4; l++)
      write_and_check(level_address(l));
    for (int i = 0; i < 4; i++) begin
      int k;
      k = i == 0 ? 0 : i == 1 ? POSITIONS - 1 : random_range(1, POSITIONS - 2);
      write_and_check(offset_address(k));
      write_and_check(gain_address(k));
    end
    write_and_check(tap_address(0));
    write_and_check(tap_address(TAPS - 1));
    write_and_check(tap_address(random_range(1, TAPS - 2)));
    write_and_check(pair_address(0, 0));
    write_and_check(pair_address(PAIRS - 1, ENTRIES - 1));
    write_and_check(pair_address(random_range(0, PAIRS - 1), random_range(0, ENTRIES - 1)));
    reg_check(ADDR_CTRL);

    // Upper address bits are the interconnect's
    reg_write(32'h5A5A_0000 | ADDR_MU, 32'h0000_0305);
    reg_check(32'hFFFF_0000 | ADDR_MU);
    reg_check(ADDR_MU);

    // Back to back, with IDLE, BUSY and unselected transfers between
    note("pipelined transfers");
    list.delete();
    list.push_back(ahb_single(threshold_address(0), 1'b1, 32'hFFF8_1234));
    list.push_back(ahb_single(threshold_address(0), 1'b0, 32'h0));
    list.push_back(ahb_single(ADDR_ID, 1'b0, 32'h0));
    list[2].trans = 2'b00;
    list.push_back(ahb_single(ADDR_MU, 1'b1, 32'h0));
    list[3].trans = 2'b01;
    list.push_back(ahb_single(ADDR_MU, 1'b1, 32'h0));
    list[4].select = 1'b0;
    list.push_back(ahb_single(level_address(3), 1'b1, 32'h000F_0000));
    list.push_back(ahb_single(level_address(3), 1'b0, 32'h0));
    list.push_back(ahb_single(ADDR_ID, 1'b0, 32'h0));
    begin_live_change();
    u_ahb.run(list, 1'b0);
    for (int i = 0; i < list.size(); i++)
      if (ahb_is_transfer(list[i]) && list[i].error)
        fail($sformatf("pipelined transfer %0d to 0x%08h ended with ERROR", i, list[i].address));
    apply_write(list[0].address, list[0].wdata);
    apply_write(list[5].address, list[5].wdata);
    end_live_change();
    if (list[1].rdata !== 32'hFFF8_1234 || list[6].rdata !== 32'hFFFF_0000 || list[7].rdata !== ID_VALUE)
      fail($sformatf("pipelined reads returned 0x%08h 0x%08h 0x%08h, expected 0xfff81234 0xffff0000 0x%08h",
                     list[1].rdata, list[6].rdata, list[7].rdata, ID_VALUE));
    registers_checked += 3;
    reg_check(ADDR_MU);

    // Size and alignment end without the crossing
    note("ERROR cases");
    list.delete();
    list.push_back(ahb_single(ADDR_MU, 1'b0, 32'h0));
    u_ahb.run(list, 1'b0);
    ok_waits = list[0].waits;
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      for (int write = 0; write < 2; write++) begin
        list.delete();
        list.push_back(ahb_single(ADDR_MU, write[0], 32'h0000_0A0A));
        list[0].size = 3'(size);
        u_ahb.run(list, 1'b0);
        error_cases++;
        if (!list[0].error)
          fail($sformatf("transfer of size %0d to MU ended with OKAY", size));
        if (list[0].waits >= ok_waits)
          fail($sformatf("size error took %0d wait states, as many as a crossing (%0d)", list[0].waits, ok_waits));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(ADDR_MU + offset, 1'b0, 32'h0, "unaligned");
      expect_error(ADDR_MU + offset, 1'b1, 32'h0000_0B0B, "unaligned");
      expect_error(tap_address(1) + offset, 1'b1, 32'h0000_0B0B, "unaligned");
    end
    reg_check(ADDR_MU);
    reg_check(tap_address(1));
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, 32'h0, "unmapped");
      expect_error(unmapped[i], 1'b1, random_word(), "unmapped");
    end
    expect_error(ADDR_ID, 1'b1, 32'h1234_5678, "write to ID");
    expect_error(ADDR_STATUS, 1'b1, 32'h0000_007F, "write to STATUS");
    expect_error(capture_address(0), 1'b1, 32'h0000_1234, "write to CAPTURE");
    expect_error(capture_address(CAPTURE_POSITIONS - 1), 1'b1, 32'h0000_1234, "write to CAPTURE");
    reg_check(ADDR_ID);
    read_status(status);
    if (status !== 0)
      fail($sformatf("STATUS reads 0x%08h when idle", status));

    // PASS_COUNT is read-only, but its write response is not given
    u_ahb.access(ADDR_PASS_COUNT, 1'b1, 32'h0000_0123, data, error);
    note($sformatf("write to PASS_COUNT ended with %s", error ? "ERROR" : "OKAY"));
    reg_check(ADDR_PASS_COUNT);

    // Table access during a load, launched right behind the load request. A load
    // broadcasts every live value two a cycle, so it is busy for at least that long
    // after the request; an access that completes sooner was served while it ran.
    load_refused = 0;
    for (int i = 0; i < 8; i++) begin
      live_t loaded;
      logic [31:0] address;
      address = i % 2 ? pair_address(random_range(0, PAIRS - 1), random_range(0, ENTRIES - 1)) : tap_address(random_range(0, TAPS - 1));
      list.delete();
      list.push_back(ahb_single(ADDR_CTRL, 1'b1, 32'h1 << LOAD));
      list.push_back(ahb_single(address, i % 4 < 2, random_word()));
      begin_live_change();
      loaded = derive(master);
      u_ahb.run(list, 1'b0);
      if (list[0].error)
        fail("CTRL write of LOAD ended with ERROR");
      if (!list[1].error && list[1].write)
        apply_write(address, list[1].wdata);
      if (list[1].finished - list[0].started < BROADCAST_CYCLES * adc_period_ns) begin
        error_cases++;
        load_refused++;
        if (!list[1].error)
          fail($sformatf("table access to 0x%08h %0.1f ns after a load request ended with OKAY",
                         address, list[1].finished - list[0].started));
      end
      wait_status_clear(32'h1 << LOAD_BUSY | 32'h1 << LOAD_PENDING, 400, "load");
      live = loaded;
      end_live_change();
    end
    note($sformatf("table accesses inside a load: %0d of 8", load_refused));
    if (load_refused == 0)
      fail($sformatf("no table access completed within %0d cycles of a load request", BROADCAST_CYCLES));
    check_all_registers("after the loads");

    // Capture read right behind a capture request
    capture_refused = 0;
    for (int i = 0; i < 4; i++) begin
      list.delete();
      list.push_back(ahb_single(ADDR_CTRL, 1'b1, 32'h1 << CAP_START));
      list.push_back(ahb_single(capture_address(random_range(0, CAPTURE_POSITIONS - 1)), 1'b0, 32'h0));
      u_ahb.run(list, 1'b0);
      if (list[1].finished - list[0].started < CAPTURE_WORDS * adc_period_ns) begin
        error_cases++;
        capture_refused++;
        if (!list[1].error)
          fail($sformatf("capture read %0.1f ns after a capture request ended with OKAY", list[1].finished - list[0].started));
      end
      wait_status_clear(32'h1 << CAPTURE_BUSY | 32'h1 << CAP_PENDING, 400, "capture");
    end
    note($sformatf("capture reads inside a capture: %0d of 4", capture_refused));
    if (capture_refused == 0)
      fail($sformatf("no capture read completed within %0d cycles of a capture request", CAPTURE_WORDS));

    // Accesses while the rx domain is in reset
    note("accesses during an rx reset");
    @(posedge hclk);
    rx_reset_assert();
    repeat (3) @(posedge hclk);
    expect_error(ADDR_ID, 1'b0, 32'h0, "rx reset");
    expect_error(ADDR_MU, 1'b1, 32'h0000_0707, "rx reset");
    expect_error(tap_address(0), 1'b0, 32'h0, "rx reset");
    @(posedge hclk);
    #(u_ahb.drive_delay);
    rx_reset_release();
    released = $realtime;

    // Table reads from the release on. The banks are cleared for 32 cycles after
    // the adaptation leaves its reset, so one that completes sooner is refused.
    list.delete();
    for (int i = 0; i < 4; i++)
      list.push_back(ahb_single(tap_address(i), 1'b0, 32'h0));
    u_ahb.run(list, 1'b1);
    early = 0;
    for (int i = 0; i < 4; i++) begin
      if (list[i].finished - released < 32.0 * adc_period_ns) begin
        error_cases++;
        early++;
        if (!list[i].error)
          fail($sformatf("TAP[%0d] read %0.1f ns after the rx reset release ended with OKAY", i, list[i].finished - released));
      end else if (!list[i].error && list[i].rdata !== master.tap[i]) begin
        fail($sformatf("TAP[%0d] read after the rx reset returned 0x%08h, expected 0x%08h", i, list[i].rdata, master.tap[i]));
      end
    end

    note($sformatf("table reads completed within 32 cycles of the rx reset release: %0d", early));
    if (early == 0)
      fail("no table read completed within 32 cycles of the rx reset release");

    // Clearing after the rx reset
    rx_reset_pulse(RX_RESET_NS);
    clearing_seen = 1'b0;
    for (int i = 0; i < 60; i++) begin
      u_ahb.access(ADDR_STATUS, 1'b0, 32'h0, status, error);
      if (!error) begin
        if (status !== 32'h8 && status !== 32'h0)
          fail($sformatf("STATUS reads 0x%08h after an rx reset, expected 0x8 or 0", status));
        clearing_seen |= status === 32'h8;
        if (status === 32'h0)
          break;
      end
    end
    if (!clearing_seen)
      fail("STATUS never read 0x8 (CLEARING) after an rx reset");
    wait_ready("after the rx reset");
    check_all_registers("after the rx reset");
  endtask

  // Capture, pass, masters against the reference pass
  task automatic run_lms();
    master_t trained;
    int after_pass;
    stream_mode = STREAM_PAM4;
    start_up();
    program_trim(4, 112, 144);
    program_masters(100, 150, 24, 40);
    program_slicer(256);
    program_mu(0, 3, 5, 9);
    load();
    wait_blocks(100);

    note("capture, read back through the capture window");
    capture();
    read_capture(capture_reads >= 0 ? capture_reads : 360, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20,
                 "first capture");
    trained = reference_pass(master);

    // A capture requested inside the pass waits for its end
    pass_run(1'b1, 1'b1);
    after_pass = adc_count;
    pass_finish(trained);
    check_masters("first pass");
    if (!waiting_capture)
      fail("the checks inside the pass did not run");
    wait_status_clear(32'h1 << CAPTURE_BUSY | 32'h1 << CAP_PENDING, 400, "waiting capture");
    capture_request = pass_running_block;
    read_capture(0, later(1, pass_running_block - 40), after_pass + 100, "capture that waited");
    if (capture_start >= 0 && capture_start < pass_running_block - 16)
      fail($sformatf("the capture requested during the pass starts at block %0d, before the pass ended (running at block %0d)",
                     capture_start, pass_running_block));

    // Capture start at once followed by pass start
    note("capture start followed at once by pass start");
    wait_blocks(100);
    capture_request = adc_count;
    reg_write(ADDR_CTRL, 32'h1 << CAP_START);
    reg_write(ADDR_CTRL, 32'h1 << PASS_START);
    pass_run(1'b0, 1'b0);
    read_capture(capture_reads >= 0 ? capture_reads : 144, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20,
                 "capture before the second pass");
    trained = reference_pass(master);
    pass_finish(trained);
    check_masters("second pass");

    // Host-written masters go live unchanged
    note("host-written masters, then load");
    program_masters(80, 170, 60, 100);
    load();
    check_masters("after load");
    wait_blocks(300);

    // The banks are cleared by an rx reset between passes
    note("rx reset between passes");
    rx_reset_pulse(RX_RESET_NS);
    wait_ready("after the rx reset");
    check_masters("after the rx reset");
    wait_blocks(200);
  endtask

  // Reset cases
  function automatic void first_cycle_list(ref ahb_transfer_t list [$], input logic [31:0] address, input logic [31:0] value);
    list.delete();
    list.push_back(ahb_single(address, 1'b1, value));
    list.push_back(ahb_single(address, 1'b0, 32'h0));
  endfunction

  // The write and read that start in the first cycle after a reset
  task automatic judge_first_cycle(ref ahb_transfer_t list [$], input bit must_pass, input string what);
    bit known;
    logic [31:0] expected;
    if (!list[0].error && !list[0].dropped)
      apply_write(list[0].address, list[0].wdata);
    expected = expected_read(list[1].address, known);
    if (must_pass && (list[0].error || list[1].error))
      fail($sformatf("%s: the write and read in the first cycle after the reset ended with ERROR", what));
    if (!list[1].error && list[1].rdata !== expected)
      fail($sformatf("%s: the read in the first cycle after the reset returned 0x%08h, expected 0x%08h",
                     what, list[1].rdata, expected));
    note($sformatf("%s: first-cycle write %s, read %s", what, list[0].error ? "ERROR" : "OKAY", list[1].error ? "ERROR" : "OKAY"));
  endtask

  task automatic run_resets();
    ahb_transfer_t list [$];
    real access_ns;
    int outcomes [4];
    stream_mode = STREAM_PAM4;
    start_up();
    program_trim(4, 112, 144);
    program_masters(100, 150, 24, 40);
    load();
    wait_blocks(100);

    // Transmit reset alone
    note("tx reset alone");
    @(posedge hclk);
    #(u_ahb.drive_delay + hclk_period - 3.0 * adc_period_ns);
    tx_reset_pulse(3.0 * adc_period_ns);
    begin_trim_change();
    first_cycle_list(list, gain_address(5), 32'd133);
    u_ahb.run(list, 1'b1);
    judge_first_cycle(list, 1'b1, "tx reset");
    end_trim_change();
    wait_blocks(60);

    // AHB reset alone, then a write and read in its first cycle
    note("ahb reset alone");
    begin_trim_change();
    ahb_reset_cycles(3);
    first_cycle_list(list, gain_address(7), 32'd99);
    u_ahb.run(list, 1'b1);
    judge_first_cycle(list, 1'b1, "ahb reset");
    end_trim_change();
    reg_check(gain_address(7));
    wait_blocks(60);

    // AHB reset across an access, swept over its length
    note("ahb reset during an access, swept");
    list.delete();
    list.push_back(ahb_single(gain_address(9), 1'b1, 32'd77));
    begin_trim_change();
    u_ahb.run(list, 1'b0);
    if (!list[0].error)
      apply_write(list[0].address, list[0].wdata);
    access_ns = list[0].finished - list[0].started;
    for (int cycle = 0; cycle <= int'(access_ns / hclk_period) + 1; cycle++) begin
      fork
        begin
          ahb_transfer_t dropped [$];
          dropped.push_back(ahb_single(gain_address(9), 1'b1, 32'(100 + cycle)));
          u_ahb.run(dropped, 1'b0);
          if (!dropped[0].dropped && !dropped[0].error)
            apply_write(gain_address(9), 32'(100 + cycle));
          else
            possible_write(gain_address(9), 32'(100 + cycle));
        end
        begin
          repeat (cycle + 1) @(posedge hclk);
          #(u_ahb.drive_delay);
          ahb_hresetn = 1'b0;
          repeat (3) @(posedge hclk);
          #(u_ahb.drive_delay);
          ahb_hresetn = 1'b1;
          reset_cases++;
        end
      join
      first_cycle_list(list, gain_address(9), 32'(160 + cycle));
      u_ahb.run(list, 1'b1);
      judge_first_cycle(list, 1'b1, $sformatf("ahb reset %0d cycles into a write", cycle));
      u_ahb.idle(20);
      reg_check(gain_address(9));
    end
    end_trim_change();
    wait_blocks(60);

    // Receive reset alone, with live pair entries that the clearing must remove
    note("rx reset alone");
    for (int i = 0; i < 6; i++)
      reg_write(pair_address(random_range(0, PAIRS - 1), random_range(0, ENTRIES - 1)), 32'(random_range(1, 1 << 22)));
    load();
    wait_blocks(60);
    @(posedge hclk);
    #(u_ahb.drive_delay + 4.0 * hclk_period - RX_RESET_NS);
    rx_reset_pulse(RX_RESET_NS);
    first_cycle_list(list, offset_address(3), 32'h0000_0011);
    u_ahb.run(list, 1'b1);
    judge_first_cycle(list, 1'b0, "rx reset");
    wait_ready("after the rx reset");
    reg_check(offset_address(3));
    check_masters("banks after the rx reset");
    wait_blocks(100);

    // All three together at their minimum lengths
    note("all resets together");
    program_trim(4, 112, 144);
    wait_blocks(60);
    @(posedge hclk);
    #(u_ahb.drive_delay - 0.1);
    rx_reset_assert();
    tx_rst_n = 1'b0;
    tx_fall = tx_edge + 1;
    #(0.1);
    ahb_hresetn = 1'b0;
    fork
      begin
        #(3.0 * adc_period_ns);
        tx_rst_n = 1'b1;
        tx_rise = tx_edge + 1;
      end
      begin
        repeat (3) @(posedge hclk);
        #(u_ahb.drive_delay);
        rx_reset_release();
        ahb_hresetn = 1'b1;
        first_cycle_list(list, gain_address(20), 32'd140);
        u_ahb.run(list, 1'b1);
      end
    join
    reset_cases += 2;
    judge_first_cycle(list, 1'b0, "all resets");
    wait_ready("after all resets");
    reg_check(gain_address(20));
    wait_blocks(100);

    // Receive reset across a crossing access, swept over its length
    note("rx reset during a write and a read, swept");
    list.delete();
    list.push_back(ahb_single(gain_address(30), 1'b1, 32'd90));
    begin_trim_change();
    u_ahb.run(list, 1'b0);
    if (!list[0].error)
      apply_write(list[0].address, list[0].wdata);
    access_ns = list[0].finished - list[0].started + 2.0 * hclk_period;
    outcomes = '{0, 0, 0, 0};
    for (real offset = -hclk_period; offset < access_ns; offset += 0.9 * adc_period_ns) begin
      for (int write = 0; write < 2; write++) begin
        logic [31:0] prior;
        bit known;
        if (!write) begin
          reg_write(gain_address(30), 32'(60 + random_range(0, 60)));
        end
        prior = expected_read(gain_address(30), known);
        if (write)
          possible_write(gain_address(30), 32'd200);
        list.delete();
        list.push_back(ahb_single(gain_address(30), write[0], 32'd200));
        @(posedge hclk);
        #(u_ahb.drive_delay);
        fork
          u_ahb.run(list, 1'b1);
          begin
            #(offset + hclk_period);
            rx_reset_pulse(RX_RESET_NS);
          end
        join
        outcomes[2 * write + list[0].error]++;
        if (!write && !list[0].error && list[0].rdata !== prior)
          fail($sformatf("read with an rx reset %0.2f ns into it ended with OKAY and 0x%08h, expected the true 0x%08h",
                         offset, list[0].rdata, prior));
        wait_ready("after the rx reset in an access");
        reg_check(gain_address(30));
      end
    end
    end_trim_change();
    note($sformatf("rx reset in an access: reads %0d OKAY and %0d ERROR, writes %0d OKAY and %0d ERROR",
                   outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
    wait_blocks(100);
  endtask

  // Transmit bus with resets of several lengths and phases
  task automatic run_tx();
    stream_mode = STREAM_RANDOM;
    start_up();
    tx_valid_percent = 60;
    repeat (300) @(posedge tx_clk);
    for (int i = 0; i < 8; i++) begin
      tx_valid_percent = i % 3 == 0 ? 100 : i % 3 == 1 ? 50 : 0;
      repeat (random_range(5, 40)) @(posedge tx_clk);
      #(adc_period_ns * random_range(1, 99) / 100.0);
      tx_reset_pulse((3 + (i % 2 ? random_range(0, 6) : 0)) * adc_period_ns + (i % 2 ? random_range(0, 60) / 100.0 : 0.0));
      tx_valid_percent = 100;
      repeat (12) @(posedge tx_clk);
      tx_valid_percent = 70;
      repeat (random_range(20, 60)) @(posedge tx_clk);
    end
    tx_traffic = 1'b0;
    repeat (20) @(posedge tx_clk);
    tx_traffic = 1'b1;
    repeat (200) @(posedge tx_clk);
  endtask

  // Requests that meet, slicer writes inside a broadcast, rx resets inside a load and a pass
  task automatic run_control();
    master_t untrained;
    master_t trained;
    logic [31:0] status;
    logic [31:0] count;
    ahb_transfer_t list [$];
    stream_mode = STREAM_PAM4;
    start_up();
    program_trim(4, 112, 144);
    program_masters(100, 150, 24, 40);
    program_slicer(256);
    program_mu(0, 3, 5, 9);
    load();
    wait_blocks(100);

    // Capture, pass and load requested in one write start in that order
    note("CAP_START, PASS_START and LOAD in one write");
    untrained = master;
    capture_request = adc_count;
    reg_write(ADDR_CTRL, 32'h1 << CAP_START | 32'h1 << PASS_START | 32'h1 << LOAD);
    read_status(status);
    if (!status[CAPTURE_BUSY] || status[PASS_BUSY] || status[LOAD_BUSY] || !status[PASS_PENDING] || !status[LOAD_PENDING])
      fail($sformatf("STATUS 0x%08h after one write of all three requests, expected CAPTURE_BUSY, PASS_PENDING and LOAD_PENDING", status));
    pass_run(1'b0, 1'b0);
    wait_status_clear(32'h1 << LOAD_BUSY | 32'h1 << LOAD_PENDING, 400, "load behind the pass");
    read_capture(capture_reads >= 0 ? capture_reads : 144, later(1, capture_request - 40), capture_request + 200,
                 "capture of the combined request");
    trained = reference_pass(untrained);
    pass_finish(trained);
    check_masters("combined request");

    // Slicer writes served while a load broadcasts
    note("THR and LVL writes during a load");
    program_masters(100, 150, 24, 40);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] address;
      int value;
      address = i % 2 ? level_address(i) : threshold_address(i / 2);
      value = (i % 2 ? RESET_LEVEL[i] : RESET_THRESHOLD[i / 2]) + random_range(-1024, 1024);
      list.delete();
      list.push_back(ahb_single(ADDR_CTRL, 1'b1, 32'h1 << LOAD));
      list.push_back(ahb_single(address, 1'b1, 32'(value)));
      begin_live_change();
      u_ahb.run(list, 1'b0);
      if (list[0].error || list[1].error)
        fail($sformatf("load request or slicer write to 0x%08h ended with ERROR", address));
      else
        apply_write(address, list[1].wdata);
      wait_status_clear(32'h1 << LOAD_BUSY | 32'h1 << LOAD_PENDING, 400, "load with a slicer write");
      live = derive(master);
      end_live_change();
      reg_check(address);
      wait_blocks(40);
    end

    // The slices' live tables return to their reset values whatever the broadcast had sent
    note("rx reset during a load");
    stream_mode = STREAM_RANDOM;
    program_masters(60, 190, 60, 511);
    begin_live_change();
    reg_write(ADDR_CTRL, 32'h1 << LOAD);
    rx_reset_pulse(RX_RESET_NS);
    end_live_change();
    wait_ready("after an rx reset in a load");
    reg_check(ADDR_MU);
    check_masters("after an rx reset in a load");
    wait_blocks(100);

    // A running pass and the requests waiting behind it end with the reset
    note("rx reset during a pass");
    stream_mode = STREAM_PAM4;
    program_masters(100, 150, 24, 40);
    program_mu(0, 3, 5, 9);
    load();
    wait_blocks(100);
    capture();
    reg_write(ADDR_CTRL, 32'h1 << PASS_START);
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_PASS_COUNT, count);
      if (count >= 200 && count < 4000)
        break;
    end
    if (count < 200 || count >= 4000)
      fail($sformatf("PASS_COUNT reads %0d, the pass was not seen running", count));
    reg_write(ADDR_CTRL, 32'h1 << CAP_START | 32'h1 << LOAD);
    read_status(status);
    if (!status[PASS_BUSY] || !status[CAP_PENDING] || !status[LOAD_PENDING])
      fail($sformatf("STATUS 0x%08h with a capture and a load behind the pass, expected PASS_BUSY, CAP_PENDING and LOAD_PENDING", status));
    rx_reset_pulse(RX_RESET_NS);
    wait_ready("after an rx reset in a pass");
    reg_check(ADDR_PASS_COUNT);
    reg_check(ADDR_MU);
    check_masters("after an rx reset in a pass");
    wait_blocks(100);
  endtask
