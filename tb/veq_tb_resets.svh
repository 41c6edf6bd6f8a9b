// Change windows, capture read-back and reset runs

  // Register states that a change window can show
  localparam int STATES = 64;
  localparam int OPEN = 1 << 30;
  localparam int TRIM_MARGIN = 4;
  localparam int LIVE_MARGIN = 16;
  localparam int PAIR_LIMIT = 24;

  // A state can be in use from block first to block last. A state that the
  // model has not left yet stays open, with no last block.
  trim_t trim_state [STATES];
  int trim_first [STATES];
  int trim_last [STATES];
  int trim_made [STATES];
  real trim_made_at [STATES];
  int trim_count = 0;
  int trim_open [$];
  int trim_model = -1;

  live_t live_state [STATES];
  int live_first [STATES];
  int live_last [STATES];
  int live_made [STATES];
  real live_made_at [STATES];
  int live_count = 0;
  int live_open [$];
  int live_model = -1;

  // A load or pass changes the live values long before the model learns its result,
  // so a live state may be in use from the start of its change window
  int live_window_start = 0;

  // Decisions held back until every state they may use is known
  int deferred_block [$];
  logic [2*POSITIONS-1:0] deferred_data [$];
  logic [BLOCK_BITS-1:0] deferred_before [$];
  logic [BLOCK_BITS-1:0] deferred_now [$];
  int window_checked = 0;
  int window_skipped = 0;
  string plant = "";

  function automatic bit same_trim(trim_t a, trim_t b);
    for (int k = 0; k < POSITIONS; k++)
      if (a.offset[k] != b.offset[k] || a.gain[k] != b.gain[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_live(live_t a, live_t b);
    for (int k = 0; k < TAPS; k++)
      if (a.tap[k] != b.tap[k])
        return 1'b0;
    for (int p = 0; p < PAIRS; p++)
      for (int a_index = 0; a_index < ENTRIES; a_index++)
        if (a.pair[p][a_index] != b.pair[p][a_index])
          return 1'b0;
    for (int t = 0; t < 3; t++)
      if (a.threshold[t] != b.threshold[t])
        return 1'b0;
    for (int l = 0; l < 4; l++)
      if (a.level[l] != b.level[l])
        return 1'b0;
    return 1'b1;
  endfunction

  // A new state's first block. Accesses run one after another, so a change that the
  // model makes later than the newest one was launched after the newest was made.
  function automatic int first_block(int count, int made [STATES], int first [STATES], real made_at [STATES], int margin);
    int newest;
    if (count == 0)
      return 0;
    newest = (count - 1) % STATES;
    if (made_at[newest] == $realtime)
      return first[newest];
    return made[newest] - margin;
  endfunction

  // Record the model's trim; a possible state is one the design may pass through
  // while the model keeps its own
  function automatic void track_trim(trim_t state, bit possible);
    int match;
    int remaining [$];
    if (!possible && trim_model >= 0 && same_trim(trim_state[trim_model % STATES], state))
      return;
    match = -1;
    foreach (trim_open[i])
      if (same_trim(trim_state[trim_open[i] % STATES], state))
        match = trim_open[i];

    // A change of the model's own state ends every other state
    if (!possible) begin
      foreach (trim_open[i]) begin
        if (trim_open[i] != match)
          trim_last[trim_open[i] % STATES] = adc_count + SETTLE_MARGIN;
        else
          remaining.push_back(match);
      end
      trim_open = remaining;
      trim_model = match >= 0 ? match : trim_count;
    end
    if (match >= 0)
      return;
    trim_state[trim_count % STATES] = state;
    trim_first[trim_count % STATES] = first_block(trim_count, trim_made, trim_first, trim_made_at, TRIM_MARGIN);
    trim_last[trim_count % STATES] = OPEN;
    trim_made[trim_count % STATES] = adc_count;
    trim_made_at[trim_count % STATES] = $realtime;
    trim_open.push_back(trim_count);
    trim_count++;
  endfunction

  function automatic void track_live(live_t state, bit possible);
    int match;
    int remaining [$];
    if (!possible && live_model >= 0 && same_live(live_state[live_model % STATES], state))
      return;
    match = -1;
    foreach (live_open[i])
      if (same_live(live_state[live_open[i] % STATES], state))
        match = live_open[i];

    // A change of the model's own state ends every other state
    if (!possible) begin
      foreach (live_open[i]) begin
        if (live_open[i] != match)
          live_last[live_open[i] % STATES] = adc_count + SETTLE_MARGIN;
        else
          remaining.push_back(match);
      end
      live_open = remaining;
      live_model = match >= 0 ? match : live_count;
    end
    if (match >= 0)
      return;
    live_state[live_count % STATES] = state;
    live_first[live_count % STATES] = first_block(live_count, live_made, live_first, live_made_at, LIVE_MARGIN);
    if (live_first[live_count % STATES] > live_window_start - LIVE_MARGIN)
      live_first[live_count % STATES] = live_window_start - LIVE_MARGIN;
    live_last[live_count % STATES] = OPEN;
    live_made[live_count % STATES] = adc_count;
    live_made_at[live_count % STATES] = $realtime;
    live_open.push_back(live_count);
    live_count++;
  endfunction

  // Writes whose outcome the bench cannot know, such as one that a reset cuts, and
  // load requests, which broadcast the masters as they are when the load runs. They
  // are taken up at the next poll, so that the heavy work stays in one place.
  bit load_requested = 1'b0;
  logic [31:0] possible_address [$];
  logic [31:0] possible_data [$];

  function automatic void request_load(bit requested);
    load_requested |= requested;
  endfunction

  function automatic void possible_write(logic [31:0] address, logic [31:0] data);
    possible_address.push_back(address);
    possible_data.push_back(data);
  endfunction

  function automatic void take_possible();
    trim_t next_trim;
    live_t next_live;
    int index;
    int entry;
    while (possible_address.size() > 0) begin
      next_trim = trim;
      next_live = live;
      case (decode(possible_address[0], index, entry))
        REG_OFFSET: next_trim.offset[index] = sign_extend(possible_data[0], 6);
        REG_GAIN: next_trim.gain[index] = possible_data[0][7:0];
        REG_THRESHOLD: next_live.threshold[index] = sign_extend(possible_data[0], 20);
        REG_LEVEL: next_live.level[index] = sign_extend(possible_data[0], 20);
        default: ;
      endcase
      track_trim(next_trim, 1'b1);
      track_live(next_live, 1'b1);
      void'(possible_address.pop_front());
      void'(possible_data.pop_front());
    end
    if (load_requested) begin
      next_live = derive(master);
      next_live.threshold = live.threshold;
      next_live.level = live.level;
      track_live(next_live, 1'b1);
      load_requested = 1'b0;
    end
  endfunction

  // Poll the model once a cycle
  function automatic void poll_model();
    take_possible();
    track_trim(trim, 1'b0);
    track_live(live, 1'b0);
    if (live_changes == 0)
      live_window_start = adc_count;
  endfunction

  function automatic bit covers(int first, int last, int low, int high);
    return first <= high && last >= low;
  endfunction

  // Linear table entry e = 2u + v of group g
  function automatic int table_entry(live_t state, int g, int e);
    int h0;
    int h1;
    int h2;
    h0 = state.tap[3*g];
    h1 = state.tap[3*g+1];
    h2 = state.tap[3*g+2];
    return h0 + (e[1] ? -h1 : h1) + (e[0] ? -h2 : h2);
  endfunction

  function automatic int correction(live_t state);
    int sum;
    sum = 0;
    for (int k = 0; k < TAPS; k++)
      sum -= state.tap[k];
    return sum;
  endfunction

  function automatic int level_of(logic [1:0] code);
    case (code)
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  // Whether each position's decision is reachable when every live entry holds any of
  // its candidate values. The filter sum is taken in the slices' table form, since
  // each table entry changes on its own, and its span is bounded entry by entry.
  function automatic bit decisions_reachable(int previous [POSITIONS], int current [POSITIONS], int lives [$],
                                             logic [2*POSITIONS-1:0] seen, output int failed);
    int history [2*POSITIONS];
    int weight [4];
    longint low;
    longint high;
    longint term;
    longint term_low;
    longint term_high;
    int a;
    int b;
    int c;
    int address;
    int level_low;
    int level_high;
    int threshold_low;
    int threshold_high;
    int level;
    failed = -1;
    for (int k = 0; k < POSITIONS; k++) begin
      history[k] = previous[k];
      history[POSITIONS+k] = current[k];
    end
    for (int n = 0; n < POSITIONS; n++) begin
      low = 0;
      high = 0;

      // Linear groups, weight of each table entry over the six bit planes
      for (int g = 0; g < 3; g++) begin
        a = history[POSITIONS+n-3*g];
        b = history[POSITIONS+n-3*g-1];
        c = history[POSITIONS+n-3*g-2];
        weight = '{0, 0, 0, 0};
        for (int t = 0; t < 6; t++) begin
          int plane;
          int e;
          plane = t < 5 ? 1 << t : -32;
          e = 2 * (((a >> t) ^ (b >> t)) & 1) + (((a >> t) ^ (c >> t)) & 1);
          weight[e] += ((a >> t) & 1) ? plane : -plane;
        end
        for (int e = 0; e < 4; e++) begin
          foreach (lives[i]) begin
            term = longint'(weight[e]) * table_entry(live_state[lives[i] % STATES], g, e);
            term_low = i == 0 || term < term_low ? term : term_low;
            term_high = i == 0 || term > term_high ? term : term_high;
          end
          low += term_low;
          high += term_high;
        end
      end

      // Correction constant and pair entries
      foreach (lives[i]) begin
        term = correction(live_state[lives[i] % STATES]);
        term_low = i == 0 || term < term_low ? term : term_low;
        term_high = i == 0 || term > term_high ? term : term_high;
      end
      low += term_low;
      high += term_high;
      for (int p = 0; p < PAIRS; p++) begin
        address = 4 * symbol(history[POSITIONS+n-pair_near(p)]) + symbol(history[POSITIONS+n-pair_far(p)]);
        foreach (lives[i]) begin
          term = 2 * live_state[lives[i] % STATES].pair[p][address];
          term_low = i == 0 || term < term_low ? term : term_low;
          term_high = i == 0 || term > term_high ? term : term_high;
        end
        low += term_low;
        high += term_high;
      end

      // Levels between the lowest sum against the highest thresholds and the reverse
      level_low = 0;
      level_high = 0;
      for (int t = 0; t < 3; t++) begin
        foreach (lives[i]) begin
          threshold_low = i == 0 || live_state[lives[i] % STATES].threshold[t] < threshold_low
                          ? live_state[lives[i] % STATES].threshold[t] : threshold_low;
          threshold_high = i == 0 || live_state[lives[i] % STATES].threshold[t] > threshold_high
                           ? live_state[lives[i] % STATES].threshold[t] : threshold_high;
        end
        level_low += low >= threshold_high ? 1 : 0;
        level_high += high >= threshold_low ? 1 : 0;
      end
      level = level_of(seen[2*n +: 2]);
      if (level < level_low || level > level_high) begin
        failed = n;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Judge one held-back block against every pair of trim states in order and the live states
  function automatic void judge_block(int b, logic [2*POSITIONS-1:0] seen, logic [BLOCK_BITS-1:0] raw_before,
                                      logic [BLOCK_BITS-1:0] raw_now);
    int trims_before [$];
    int trims_now [$];
    int lives [$];
    int previous [POSITIONS];
    int current [POSITIONS];
    int pairs;
    int failed;
    int first_failed;
    bit passed;
    for (int n = later(0, trim_count - STATES); n < trim_count; n++) begin
      if (covers(trim_first[n % STATES], trim_last[n % STATES], b - 1, b - 1))
        trims_before.push_back(n);
      if (covers(trim_first[n % STATES], trim_last[n % STATES], b, b))
        trims_now.push_back(n);
    end
    for (int n = later(0, live_count - STATES); n < live_count; n++)
      if (covers(live_first[n % STATES], live_last[n % STATES], b - 1, b))
        lives.push_back(n);
    if (plant == "window") begin
      trims_before = '{trims_before[$]};
      trims_now = '{trims_now[$]};
      lives = '{lives[$]};
    end
    if (trims_before.size() == 0 || trims_now.size() == 0 || lives.size() == 0) begin
      fail($sformatf("block %0d inside a change window: no register state is known for it", b));
      return;
    end

    pairs = 0;
    passed = 1'b0;
    first_failed = -1;
    foreach (trims_before[i]) begin
      foreach (trims_now[j]) begin
        if (trims_now[j] < trims_before[i] || passed || pairs >= PAIR_LIMIT)
          continue;
        pairs++;
        trim_block(raw_before, trim_state[trims_before[i] % STATES], previous);
        trim_block(raw_now, trim_state[trims_now[j] % STATES], current);
        passed = decisions_reachable(previous, current, lives, seen, failed);
        if (first_failed < 0)
          first_failed = failed;
      end
    end
    if (!passed && pairs >= PAIR_LIMIT) begin
      window_skipped++;
      blocks_skipped++;
      if (in_log(b))
        skip_directed(b, $sformatf("a change window with more than %0d pairs of trim states", PAIR_LIMIT));
      return;
    end
    window_checked++;
    decisions_checked++;
    directed_checked += in_log(b) && block_tag[b % LOG_DEPTH] == -2;
    if (!passed) begin
      fail($sformatf("dec_data for block %0d inside a change window: position %0d decides %b, which no mix of the %0d trim and %0d live states reaches",
                     b, first_failed, seen[2*first_failed +: 2], trims_before.size() + trims_now.size(), lives.size()));
      if (errors <= error_limit) begin
        note({"  trim states of the block and the one before:", trim_detail(trims_now, first_failed),
              " /", trim_detail(trims_before, first_failed)});
        trim_block(raw_before, trim_state[trims_before[0] % STATES], previous);
        trim_block(raw_now, trim_state[trims_now[trims_now.size() - 1] % STATES], current);
        foreach (lives[i]) begin
          result_t result;
          result = equalize(previous, current, live_state[lives[i] % STATES]);
          note($sformatf("  live state #%0d, blocks %0d to %0d: A %0d, level %0d, thresholds %0d %0d %0d",
                         lives[i], live_first[lives[i] % STATES], live_last[lives[i] % STATES],
                         result.sum[first_failed], result.level[first_failed],
                         live_state[lives[i] % STATES].threshold[0], live_state[lives[i] % STATES].threshold[1],
                         live_state[lives[i] % STATES].threshold[2]));
        end
      end
    end
  endfunction

  // Offset and gain of position n in each state, with the blocks the state covers
  function automatic string trim_detail(int states [$], int n);
    string text;
    text = "";
    foreach (states[i])
      text = {text, $sformatf(" #%0d offset %0d gain %0d blocks %0d to %0d;", states[i],
                              trim_state[states[i] % STATES].offset[n], trim_state[states[i] % STATES].gain[n],
                              trim_first[states[i] % STATES], trim_last[states[i] % STATES])};
    return text;
  endfunction

  function automatic void defer_decisions(int b, logic [2*POSITIONS-1:0] seen);
    deferred_block.push_back(b);
    deferred_data.push_back(seen);
    deferred_before.push_back(block_log[(b - 1) % LOG_DEPTH]);
    deferred_now.push_back(block_log[b % LOG_DEPTH]);
  endfunction

  // The earliest block that a state made from now on can reach
  function automatic int horizon(int count, int first [STATES], int made [STATES], int margin);
    int newest;
    if (count == 0)
      return OPEN;
    newest = (count - 1) % STATES;
    return first[newest] < made[newest] - margin ? first[newest] : made[newest] - margin;
  endfunction

  // Judge held-back blocks that no later state can reach: all of them once no change
  // is in flight, else those before the horizon
  function automatic void judge_deferred();
    int limit;
    limit = OPEN;
    if (trim_changes > 0)
      limit = horizon(trim_count, trim_first, trim_made, TRIM_MARGIN);
    if (live_changes > 0) begin
      if (horizon(live_count, live_first, live_made, LIVE_MARGIN) < limit)
        limit = horizon(live_count, live_first, live_made, LIVE_MARGIN);
      if (live_window_start - LIVE_MARGIN < limit)
        limit = live_window_start - LIVE_MARGIN;
    end
    while (deferred_block.size() > 0 && deferred_block[0] < limit) begin
      judge_block(deferred_block[0], deferred_data[0], deferred_before[0], deferred_now[0]);
      void'(deferred_block.pop_front());
      void'(deferred_data.pop_front());
      void'(deferred_before.pop_front());
      void'(deferred_now.pop_front());
    end
  endfunction

  // Whole capture read back, every field compared
  task automatic run_capture();
    int full;
    stream_mode = STREAM_PAM4;
    start_up();
    note("programming trim, taps, pair entries and slicer");
    program_trim(6, 104, 152);
    program_masters(96, 160, 40, 64);
    program_slicer(512);
    load();
    wait_blocks(100);

    note("capture, every field read back");
    capture();
    read_capture(-1, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20, "whole capture");
    if (plant == "capture")
      capture_expected[CAPTURE_POSITIONS / 2] ^= 14'h0001;
    full = 0;
    for (int i = 0; i < CAPTURE_POSITIONS; i++)
      full += capture_read[i] && capture_expected_known[i] && capture_expected_full[i];
    note($sformatf("whole capture: %0d of %0d fields compared in full", full, CAPTURE_POSITIONS));
    if (full != CAPTURE_POSITIONS)
      fail($sformatf("whole capture: only %0d of %0d fields could be compared in full", full, CAPTURE_POSITIONS));
    if (plant == "capture")
      for (int i = 0; i < CAPTURE_POSITIONS; i++)
        compare_capture_field(i);
  endtask

  function automatic void window_summary();
    if (deferred_block.size() > 0)
      fail($sformatf("%0d blocks inside change windows were never judged", deferred_block.size()));
    note($sformatf("decisions inside change windows: %0d checked against the states they may use, %0d skipped",
                   window_checked, window_skipped));
  endfunction

  // The first transmit word after a tx reset is the one sampled at the third rising
  // edge after the release; the output shows it two edges later
  task automatic check_tx_first(int phase);
    int first;
    logic [2*POSITIONS:0] word;
    first = tx_rise + 2 - (plant == "tx_first" ? 1 : 0);
    while (tx_edge < first + 1)
      @(negedge tx_clk);
    if (tx_out_valid !== 1'b0)
      fail($sformatf("tx reset released in phase %0d: tx_out_valid is %b for the word of edge %0d, before the third edge after the release",
                     phase, tx_out_valid, first - 1));
    @(negedge tx_clk);
    word = tx_sent[first % TX_DEPTH];
    if (word[2*POSITIONS] !== 1'b1 || tx_out_valid !== 1'b1 || tx_out_data !== word[2*POSITIONS-1:0])
      fail($sformatf("tx reset released in phase %0d: the word of the third edge after the release leaves as valid %b, sent %b",
                     phase, tx_out_valid, word[2*POSITIONS]));
    else
      note($sformatf("tx reset released in phase %0d: the word of edge %0d after the release is the first to pass",
                     phase, first - tx_rise + 1));
    reset_cases++;
  endtask

  // The first decisions after an rx reset are of the block launched at the second
  // rising edge after the release
  task automatic check_rx_first(int phase);
    int tries;
    tries = 0;
    while (!rx_valid_seen && tries < 100) begin
      @(negedge fec_clk);
      tries++;
    end
    if (!rx_valid_seen)
      fail($sformatf("rx reset released in phase %0d: dec_valid did not rise", phase));
    else if (valid_offset != (plant == "rx_first" ? 0 : 1))
      fail($sformatf("rx reset released in phase %0d: dec_valid rose with the block launched %0d edges after the release, expected %0d",
                     phase, valid_offset, plant == "rx_first" ? 0 : 1));
  endtask

  // Resets at their minimum lengths, released in each phase of their clocks, with the
  // transfers of the first cycle after each
  task automatic run_reset_edges();
    ahb_transfer_t list [$];
    real rx_length;
    stream_mode = STREAM_PAM4;
    start_up();
    program_masters(100, 150, 24, 40);
    program_slicer(256);
    load();
    wait_blocks(60);

    // Transmit reset, every word valid around it
    note("tx reset released in eight phases of tx_clk");
    tx_valid_percent = 100;
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge tx_clk);
      #((phase + 0.5) * adc_period_ns / 8.0);
      tx_reset_pulse(3.0 * adc_period_ns);
      check_tx_first(phase);
      repeat (6) @(posedge tx_clk);
    end
    tx_valid_percent = 75;

    // Receive reset, with a register access in the first hclk cycle after it
    note("rx reset released in eight phases of rx_clk");
    rx_length = plant == "short_rx" ? 0.3 : RX_RESET_NS;
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge fec_clk);
      #(10.0 * adc_period_ns - rx_length + (phase + 0.5) * adc_period_ns / 8.0);
      rx_reset_pulse(rx_length);
      @(posedge hclk);
      #(u_ahb.drive_delay);
      first_cycle_list(list, offset_address(phase), 32'(phase + 1));
      begin_trim_change();
      u_ahb.run(list, 1'b1);
      judge_first_cycle(list, 1'b0, $sformatf("rx reset in phase %0d", phase));
      end_trim_change();
      check_rx_first(phase);
      wait_ready($sformatf("after the rx reset in phase %0d", phase));
      reg_check(offset_address(phase));
      wait_blocks(40);
    end
    check_masters("after the rx resets");

    // AHB reset, minimum length, then a write and read in its first cycle
    note("ahb reset at its minimum length, in traffic");
    program_masters(100, 150, 24, 40);
    load();
    for (int round = 0; round < 4; round++) begin
      begin_trim_change();
      ahb_reset_cycles(3);
      first_cycle_list(list, gain_address(round), 32'(120 + round));
      u_ahb.run(list, 1'b1);
      judge_first_cycle(list, 1'b1, $sformatf("ahb reset %0d", round));
      end_trim_change();
      reg_check(gain_address(round));
      wait_blocks(20);
    end
    check_masters("after the ahb resets");
    wait_blocks(60);
  endtask
