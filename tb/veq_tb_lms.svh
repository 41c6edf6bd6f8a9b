// Directed LMS runs and master bank tests

  // Banks of each pair: a set of 2^order banks from the first, at a stride
  typedef struct {
    int order;
    int first;
    int stride;
  } bank_set_t;

  function automatic bank_set_t bank_set(int p);
    bank_set_t set;
    set.order = 0;
    set.first = p % 8;
    set.stride = 1;
    if (SPAN <= 3 && p == 0) begin
      set.order = 3;
    end else if (SPAN == 3) begin
      set.order = 2;
      set.first = p - 1;
      set.stride = 2;
    end else if (SPAN == 4 && p < 4) begin
      set.order = 1;
      set.first = 2 * p;
    end else if (SPAN == 4 || (SPAN == 5 && p >= 8)) begin
      set.order = 2;
      set.first = p - PAIRS + 2;
      set.stride = 2;
    end else if (SPAN == 6 && p == 14) begin
      set.order = 1;
      set.first = 6;
    end else if (SPAN == 6 && p >= 8) begin
      set.first = p - 8;
    end
    return set;
  endfunction

  function automatic int bank_of(int p, int e);
    bank_set_t set;
    set = bank_set(p);
    return set.first + set.stride * (e >> (4 - set.order));
  endfunction

  // Symbols of one position, the newest first
  typedef int window_t [SPAN];

  function automatic window_t shift_in(window_t window, int q);
    for (int k = SPAN - 1; k > 0; k--)
      window[k] = window[k - 1];
    window[0] = q;
    return window;
  endfunction

  function automatic int pair_entry(int p, window_t window);
    return 4 * window[pair_near(p)] + window[pair_far(p)];
  endfunction

  // Count pairs of one position that meet in a bank
  function automatic int meetings(window_t window);
    int count;
    count = 0;
    for (int p = 0; p < PAIRS; p++)
      for (int r = p + 1; r < PAIRS; r++)
        count += bank_of(p, pair_entry(p, window)) == bank_of(r, pair_entry(r, window)) ? 1 : 0;
    return count;
  endfunction

  // Count pairs that address the entry they addressed at the position before
  function automatic int repeats(window_t window, window_t earlier);
    int count;
    count = 0;
    for (int p = 0; p < PAIRS; p++)
      count += pair_entry(p, window) == pair_entry(p, earlier) ? 1 : 0;
    return count;
  endfunction

  // Trimmed sample of a symbol, anywhere in its range, so that the errors vary
  function automatic int sample_of(int q);
    int lows [4] = '{0, 16, -32, -16};
    return lows[q] + random_range(0, 15);
  endfunction

  // Symbol streams
  typedef enum int {STREAM_MEET, STREAM_REPEAT, STREAM_ZERO, STREAM_R3_02} lms_stream_t;

  localparam int STREAM_BLOCKS = 240;
  localparam int STREAM_POSITIONS = STREAM_BLOCKS * POSITIONS;

  function automatic string stream_name(lms_stream_t kind);
    case (kind)
      STREAM_MEET: return "meet";
      STREAM_REPEAT: return "repeat";
      STREAM_ZERO: return "zero";
      default: return "r3_02";
    endcase
  endfunction

  function automatic void make_symbols(lms_stream_t kind, ref int symbols [$]);
    int pattern [6] = '{0, 0, 0, 1, 0, 2};
    int run;
    int q;
    int choices [$];
    window_t window;
    symbols.delete();
    run = 0;
    q = 0;
    window = '{default: 0};
    for (int i = 0; i < STREAM_POSITIONS; i++) begin
      case (kind)
        STREAM_MEET: begin
          // Pick among the symbols that make two pairs meet in a bank
          choices.delete();
          for (int c = 0; c < 4; c++)
            if (i < SPAN || meetings(shift_in(window, c)) > 0)
              choices.push_back(c);
          q = choices.size() > 0 ? choices[random_range(0, choices.size() - 1)] : random_range(0, 3);
        end
        STREAM_REPEAT: begin
          if (run == 0) begin
            q = random_range(0, 3);
            run = random_range(1, 7);
          end
          run--;
        end
        STREAM_ZERO: q = 0;
        default: q = pattern[i % 6];
      endcase
      symbols.push_back(q);
      window = shift_in(window, q);
    end
  endfunction

  // Samples of the stream, queued ahead of the ADC's own stream
  int stream_samples [$];

  task automatic queue_stream(lms_stream_t kind);
    int symbols [$];
    logic [BLOCK_BITS-1:0] block;
    make_symbols(kind, symbols);
    stream_samples.delete();
    foreach (symbols[i])
      stream_samples.push_back(sample_of(symbols[i]));
    block_queue.delete();
    for (int b = 0; b < STREAM_BLOCKS; b++) begin
      for (int k = 0; k < POSITIONS; k++)
        block[RAW_WIDTH*k +: RAW_WIDTH] = 7'(64 + 2 * stream_samples[b * POSITIONS + k]);
      block_queue.push_back(block);
    end
  endtask

  // Capture samples as the pass reference takes them
  function automatic void capture_samples(ref int samples [$]);
    logic [13:0] field;
    samples.delete();
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      field = capture_read[i] ? capture_fields[i] : capture_expected[i];
      samples.push_back(sign_extend(32'(field[13:8]), 6));
    end
  endfunction

  // The capture must lie wholly inside the queued stream
  task automatic check_stream_capture(lms_stream_t kind);
    int samples [$];
    window_t window;
    window_t earlier;
    int start;
    int meet_count;
    int repeat_count;
    bit every_meets;
    capture_samples(samples);
    start = -1;
    for (int b = 0; b + CAPTURE_WORDS <= STREAM_BLOCKS && start < 0; b++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < CAPTURE_POSITIONS && same; i++)
        same = samples[i] == stream_samples[b * POSITIONS + i];
      if (same)
        start = b;
    end
    if (start < 0) begin
      fail($sformatf("%s stream: the capture does not lie inside the queued stream", stream_name(kind)));
      return;
    end
    meet_count = 0;
    repeat_count = 0;
    window = '{default: 0};
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      earlier = window;
      window = shift_in(window, symbol(samples[i]));
      if (i >= TAPS - 1) begin
        meet_count += meetings(window) > 0 ? 1 : 0;
        repeat_count += repeats(window, earlier) > 0 ? 1 : 0;
      end
    end
    every_meets = meet_count == CAPTURE_POSITIONS - TAPS + 1;
    note($sformatf("%s stream: capture starts at stream block %0d, %0d positions with pairs meeting in a bank, %0d with a repeated entry",
                   stream_name(kind), start, meet_count, repeat_count));
    if ((kind == STREAM_MEET || kind == STREAM_ZERO) && !every_meets)
      fail($sformatf("%s stream: pairs meet in a bank at only %0d positions", stream_name(kind), meet_count));
    if (kind == STREAM_REPEAT && repeat_count < CAPTURE_POSITIONS / 2)
      fail($sformatf("repeat stream: only %0d positions repeat an entry", repeat_count));
  endtask

  // Capture of a directed stream, one pass, masters against the reference
  task automatic stream_pass(lms_stream_t kind);
    master_t trained;
    note($sformatf("%s stream: capture", stream_name(kind)));
    queue_stream(kind);
    wait_blocks(8);
    capture();
    read_capture(capture_reads >= 0 ? capture_reads : 144, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20,
                 $sformatf("%s capture", stream_name(kind)));
    if (capture_start < 0)
      return;
    check_stream_capture(kind);
    trained = reference_pass(master);

    pass_run(1'b1, 1'b0);
    pass_finish(trained);
    check_masters($sformatf("%s pass", stream_name(kind)));
    if (pass_rate > 0.0)
      $display("FIGURE lms_%s_cycles_per_position %0.2f", stream_name(kind), pass_rate);
    else
      fail($sformatf("%s stream: the pass rate was not measured", stream_name(kind)));
    block_queue.delete();
  endtask

  // Coefficients whose errors stay small enough that the masters rarely clamp
  task automatic lms_setup();
    stream_mode = STREAM_PAM4;
    start_up();
    program_masters(100, 150, 24, 40);
    program_slicer(256);
    reg_write(ADDR_MU, 32'(random_range(0, 2)) | 32'(random_range(2, 5)) << 8);
    load();
    wait_blocks(60);
  endtask

  // Four symbol streams, each trained in its own pass
  task automatic run_lms_streams();
    lms_setup();
    lms_streams_body();
  endtask

  task automatic lms_streams_body();
    string only;
    only = "";
    void'($value$plusargs("stream=%s", only));
    for (int kind = STREAM_MEET; kind <= STREAM_R3_02; kind++)
      if (only == "" || only == stream_name(lms_stream_t'(kind)))
        stream_pass(lms_stream_t'(kind));
  endtask

  // Every pair entry through the table window, distinct in every bank and word
  task automatic table_window_round(int round);
    logic [31:0] value;
    note($sformatf("table window round %0d: every pair entry written and read", round));
    for (int n = 0; n < PAIRS * ENTRIES; n++) begin
      int p;
      int e;
      p = round % 2 ? PAIRS - 1 - n / ENTRIES : n / ENTRIES;
      e = round % 2 ? ENTRIES - 1 - n % ENTRIES : n % ENTRIES;
      value = random_word() & 32'hFF80_FF00 | 32'(p * ENTRIES + e);
      if (round % 2)
        value[23] = ~value[23];
      reg_write(pair_address(p, e), value);
    end
    check_masters($sformatf("table window round %0d", round));
  endtask

  // Pair entries outside the window's pairs must never reach a bank
  task automatic table_window_unmapped();
    for (int p = PAIRS; p < 16 && ADDR_PAIR + 64 * p < ADDR_CAPTURE; p++) begin
      expect_error(pair_address(p, random_range(0, ENTRIES - 1)), 1'b1, random_word(), "pair beyond the last pair");
      expect_error(pair_address(p, random_range(0, ENTRIES - 1)), 1'b0, 32'h0, "pair beyond the last pair");
    end
    check_masters("after writes beyond the last pair");
  endtask

  // MU written twice inside a pass; the pass keeps the MU of its start
  task automatic mu_during_pass();
    master_t trained;
    logic [31:0] count;
    int lin_start;
    int pair_start;
    int lin_new;
    int pair_new;
    int marks [2] = '{600, 2600};
    lin_start = master.mu_lin;
    pair_start = master.mu_pair;

    note("MU written during a pass");
    capture();
    read_capture(capture_reads >= 0 ? capture_reads : 144, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20,
                 "capture before the MU pass");
    trained = reference_pass(master);
    reg_write(ADDR_CTRL, 32'h1 << PASS_START);
    foreach (marks[m]) begin
      for (int i = 0; i < 400; i++) begin
        reg_read(ADDR_PASS_COUNT, count);
        if (count >= marks[m] && count < CAPTURE_POSITIONS)
          break;
      end
      lin_new = (lin_start + 3 + m) % 8;
      pair_new = (pair_start + 5 + m) % 10;
      reg_write(ADDR_MU, 32'(lin_new) | 32'(pair_new) << 8);
      note($sformatf("MU_LIN %0d and MU_PAIR %0d written at PASS_COUNT %0d", lin_new, pair_new, count));
    end
    pass_run(1'b0, 1'b0);
    pass_finish(trained);
    master.mu_lin = lin_new;
    master.mu_pair = pair_new;
    reg_check(ADDR_MU);
    check_masters("pass with MU written inside it");

    // The last value written trains the next pass
    note("next pass with the MU written during the last");
    wait_blocks(20);
    capture();
    read_capture(capture_reads >= 0 ? capture_reads : 72, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20,
                 "capture after the MU pass");
    trained = reference_pass(master);
    pass_run(1'b1, 1'b0);
    pass_finish(trained);
    check_masters("pass after the MU write");
    if (pass_rate > 0.0)
      $display("FIGURE lms_mu_cycles_per_position %0.2f", pass_rate);
    else
      fail("MU pass: the pass rate was not measured");
  endtask

  // Host write that lands in the first cycle after the clearing, once for each bank.
  // The rx reset release is swept later in half rx_clk steps against a write launched
  // at a fixed hclk edge. The last write that ends with OKAY before the first ERROR
  // met the clearing's last word in flight in the write stage.
  localparam int CLEAR_LAUNCH_EDGES = 17;
  localparam int CLEAR_STEPS = 48;

  task automatic write_after_clearing(int bank);
    int p;
    int e;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit okay_seen;
    int last_okay;
    p = -1;
    e = 0;
    for (int n = 0; n < PAIRS * ENTRIES && p < 0; n++)
      if (bank_of(n / ENTRIES, n % ENTRIES) == bank) begin
        p = n / ENTRIES;
        e = n % ENTRIES;
      end
    if (p < 0) begin
      fail($sformatf("no pair entry maps to bank %0d", bank));
      return;
    end

    okay_seen = 1'b0;
    last_okay = -1;
    for (int step = 0; step < CLEAR_STEPS; step++) begin
      value = random_word() | 32'h1;
      @(posedge hclk);
      rx_reset_assert();
      fork
        begin
          #(RX_RESET_NS + step * adc_period_ns / 2.0);
          rx_reset_release();
        end
        begin
          repeat (CLEAR_LAUNCH_EDGES) @(posedge hclk);
          u_ahb.access(pair_address(p, e), 1'b1, value, data, error);
        end
      join
      if (!error) begin
        apply_write(pair_address(p, e), value);
        okay_seen = 1'b1;
        last_okay = step;
        wait_ready("write at the end of the clearing");
        reg_check(pair_address(p, e));
      end else begin
        error_cases++;
        if (okay_seen)
          break;
      end
    end
    wait_ready("write at the end of the clearing");
    if (!okay_seen || last_okay == CLEAR_STEPS - 1)
      fail($sformatf("bank %0d: the writes did not cross the end of the clearing (last OKAY at step %0d)", bank, last_okay));
    else
      note($sformatf("bank %0d: PAIR[%0d][%0d] written at the end of the clearing, release step %0d", bank, p, e, last_okay));
  endtask

  // Table window over every bank, a load of it, and the MU rule
  task automatic run_lms_banks();
    lms_setup();
    lms_banks_body();
  endtask

  // Both directed runs after one start-up, to keep the bench's run count
  task automatic run_lms_directed();
    lms_setup();
    lms_streams_body();
    lms_banks_body();
  endtask

  task automatic lms_banks_body();
    for (int round = 0; round < 2; round++)
      table_window_round(round);
    table_window_unmapped();

    note("load of the written entries");
    stream_mode = STREAM_RANDOM;
    load();
    wait_blocks(200);

    stream_mode = STREAM_PAM4;
    program_masters(100, 150, 24, 40);
    load();
    wait_blocks(60);
    mu_during_pass();

    note("host writes at the end of the clearing");
    for (int bank = 0; bank < 8; bank++)
      write_after_clearing(bank);
    check_masters("after the writes at the end of the clearing");
  endtask
