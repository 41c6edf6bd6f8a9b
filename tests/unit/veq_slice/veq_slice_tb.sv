// Slice unit testbench
`timescale 1ns / 1ps

module veq_slice_tb;
  import veq_pkg::*;

  localparam int NP = PREV_SAMPLES;
  localparam int FIRST_SAMPLE = -8;
  localparam int SAMPLES = 44;
  localparam int POSITIONS_CHECKED = 2 * SLICE_POSITIONS;
  localparam int MAX_STEPS = 6000;
  localparam int READ_LATENCY = 3;
  localparam int CAPTURE_LAG = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.33875 clk = ~clk;

  // Two slices in a row, the first fed with a reference partial sum
  logic smp_valid;
  logic [SLICE_POSITIONS*SAMPLE_WIDTH-1:0] first_data;
  logic [SLICE_POSITIONS*SAMPLE_WIDTH-1:0] second_data;
  logic [NP*SAMPLE_WIDTH-1:0] first_prev;
  logic [NP*SAMPLE_WIDTH-1:0] second_prev;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_in_sum;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_in_carry;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_hop_sum;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_hop_carry;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_out_sum;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_out_carry;
  logic first_valid;
  logic second_valid;
  logic [SLICE_POSITIONS*2-1:0] first_decisions;
  logic [SLICE_POSITIONS*2-1:0] second_decisions;
  logic cap_start;
  logic first_busy;
  logic second_busy;
  logic cap_rd_en;
  logic [5:0] cap_rd_word;
  logic [4:0] cap_rd_pos;
  logic first_read_valid;
  logic second_read_valid;
  logic [CAPTURE_FIELD_WIDTH-1:0] first_read_data;
  logic [CAPTURE_FIELD_WIDTH-1:0] second_read_data;
  logic [UPDATE_LANES-1:0] upd_valid;
  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] upd_index;
  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0] upd_data;
  logic [SLICE_CHAINS-1:0] first_scan_out;
  logic [SLICE_CHAINS-1:0] second_scan_out;

  veq_slice u_first (
    .rx_clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (first_scan_out),
    .smp_valid (smp_valid), .smp_data (first_data), .smp_prev (first_prev),
    .ring_in_sum (ring_in_sum), .ring_in_carry (ring_in_carry),
    .ring_out_sum (ring_hop_sum), .ring_out_carry (ring_hop_carry),
    .dec_valid (first_valid), .dec_data (first_decisions),
    .cap_start (cap_start), .cap_busy (first_busy),
    .cap_rd_en (cap_rd_en), .cap_rd_word (cap_rd_word), .cap_rd_pos (cap_rd_pos),
    .cap_rd_valid (first_read_valid), .cap_rd_data (first_read_data),
    .upd_valid (upd_valid), .upd_index (upd_index), .upd_data (upd_data)
  );

  veq_slice u_second (
    .rx_clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (second_scan_out),
    .smp_valid (smp_valid), .smp_data (second_data), .smp_prev (second_prev),
    .ring_in_sum (ring_hop_sum), .ring_in_carry (ring_hop_carry),
    .ring_out_sum (ring_out_sum), .ring_out_carry (ring_out_carry),
    .dec_valid (second_valid), .dec_data (second_decisions),
    .cap_start (cap_start), .cap_busy (second_busy),
    .cap_rd_en (cap_rd_en), .cap_rd_word (cap_rd_word), .cap_rd_pos (cap_rd_pos),
    .cap_rd_valid (second_read_valid), .cap_rd_data (second_read_data),
    .upd_valid (upd_valid), .upd_index (upd_index), .upd_data (upd_data)
  );

  // Probe the filter sums (E6) and errors (E7)
  logic [SUM_WIDTH-1:0] probe_sum [POSITIONS_CHECKED];
  logic [ERROR_WIDTH-1:0] probe_error [POSITIONS_CHECKED];

  for (genvar m = 0; m < SLICE_POSITIONS; m++) begin : probe
    assign probe_sum[m] = u_first.position[m].u_position.filter_sum;
    assign probe_sum[SLICE_POSITIONS+m] = u_second.position[m].u_position.filter_sum;
    assign probe_error[m] = u_first.decide[m].u_decide.error;
    assign probe_error[SLICE_POSITIONS+m] = u_second.decide[m].u_decide.error;
  end

  // Reference coefficients
  int taps [9];
  int pair_table [PAIRS][16];
  int threshold [3];
  int level_value [4];

  // History of every step
  int sample_at [MAX_STEPS][SAMPLES];
  int sum_at [MAX_STEPS][POSITIONS_CHECKED];
  int level_at [MAX_STEPS][POSITIONS_CHECKED];
  int error_at [MAX_STEPS][POSITIONS_CHECKED];
  int partial_in [MAX_STEPS][RING_POSITIONS];
  int partial_out [MAX_STEPS][RING_POSITIONS];
  bit checked [MAX_STEPS];

  // A deliberate fault (+fault=ring, table or capture) shows that the checks can fail
  string fault = "";

  int step = 0;
  int passed = 0;
  int failed = 0;

  function automatic int wrap(input int value);
    logic [SUM_WIDTH-1:0] bits;
    bits = value[SUM_WIDTH-1:0];
    return int'($signed(bits));
  endfunction

  function automatic int x_of(input int s, input int position);
    return sample_at[s][position - FIRST_SAMPLE];
  endfunction

  function automatic int symbol_of(input int s, input int position);
    return (x_of(s, position) >>> 4) & 3;
  endfunction

  // Filter sum the direct way
  function automatic int direct_sum(input int s, input int n);
    int total;
    total = 0;
    for (int k = 0; k < 9; k++) total += taps[k] * x_of(s, n - k);
    for (int j = 1; j < SPAN; j++) begin
      for (int i = 0; i < j; i++) total += pair_table[j * (j - 1) / 2 + i][4 * symbol_of(s, n - i) + symbol_of(s, n - j)];
    end
    return 2 * total;
  endfunction

  // Groups of the previous slice for position m, plus their tap sum
  function automatic int ring_partial(input int s, input int base, input int m);
    int total;
    total = 0;
    for (int g = (m < 3) ? 1 : 2; g < 3; g++) begin
      for (int k = 0; k < 3; k++) total += 2 * taps[3 * g + k] * x_of(s, base + m - 3 * g - k) + taps[3 * g + k];
    end
    return total;
  endfunction

  function automatic int level_of(input int a);
    int count;
    count = 0;
    for (int t = 0; t < 3; t++) if (a >= threshold[t]) count++;
    return count;
  endfunction

  function automatic int error_of(input int a, input int level);
    int e;
    e = (a - level_value[level] + 32) >>> 6;
    if (e > 31) e = 31;
    if (e < -32) e = -32;
    return e;
  endfunction

  function automatic int gray(input int level);
    return level ^ (level >> 1);
  endfunction

  task automatic expect_equal(input string what, input int got, input int want, input int s, input int n);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("  MISS %s step %0d position %0d: got %0d, want %0d", what, s, n, got, want);
    end
  endtask

  // Build the inputs of one step from its samples
  task automatic drive_samples(input int s);
    for (int p = 0; p < SAMPLES; p++) begin
      logic [SAMPLE_WIDTH-1:0] bits;
      int n;
      n = p + FIRST_SAMPLE;
      bits = sample_at[s][p][SAMPLE_WIDTH-1:0];
      if (n >= 0 && n < SLICE_POSITIONS) first_data[n*SAMPLE_WIDTH +: SAMPLE_WIDTH] = bits;
      if (n >= SLICE_POSITIONS) second_data[(n-SLICE_POSITIONS)*SAMPLE_WIDTH +: SAMPLE_WIDTH] = bits;
      if (n >= -NP && n < 0) first_prev[(n+NP)*SAMPLE_WIDTH +: SAMPLE_WIDTH] = bits;
      if (n >= SLICE_POSITIONS - NP && n < SLICE_POSITIONS)
        second_prev[(n-SLICE_POSITIONS+NP)*SAMPLE_WIDTH +: SAMPLE_WIDTH] = bits;
    end
  endtask

  // Record the expected results of a step
  task automatic predict(input int s, input bit check);
    int a;
    for (int n = 0; n < POSITIONS_CHECKED; n++) begin
      a = direct_sum(s, n);
      sum_at[s][n] = a;
      level_at[s][n] = level_of(a);
      error_at[s][n] = error_of(a, level_at[s][n]);
    end
    for (int m = 0; m < RING_POSITIONS; m++) begin
      partial_in[s][m] = ring_partial(s, 0, m);
      partial_out[s][m] = wrap(ring_partial(s, 2 * SLICE_POSITIONS, m) + 0);
    end
    checked[s] = check;
  endtask

  // Compare the outputs that belong to earlier steps
  task automatic compare();
    int s;
    s = step - 6;
    if (s >= 0 && checked[s]) begin
      for (int n = 0; n < POSITIONS_CHECKED; n++) expect_equal("A", int'($signed(probe_sum[n])), sum_at[s][n], s, n);
    end
    s = step - 7;
    if (s >= 0 && checked[s]) begin
      for (int n = 0; n < POSITIONS_CHECKED; n++) expect_equal("e", int'($signed(probe_error[n])), error_at[s][n], s, n);
    end
    s = step - 8;
    if (s >= 0 && checked[s]) begin
      for (int m = 0; m < SLICE_POSITIONS; m++) begin
        expect_equal("decision", int'(first_decisions[2*m +: 2]), gray(level_at[s][m]), s, m);
        expect_equal("decision", int'(second_decisions[2*m +: 2]), gray(level_at[s][SLICE_POSITIONS+m]), s,
                     SLICE_POSITIONS + m);
      end
      expect_equal("dec_valid", int'(first_valid & second_valid), 1, s, 0);
    end
    s = step - 3;
    if (s >= 0 && checked[s]) begin
      for (int m = 0; m < RING_POSITIONS; m++) begin
        expect_equal("ring_out", wrap(int'(ring_out_sum[m*SUM_WIDTH +: SUM_WIDTH]) + int'(ring_out_carry[m*SUM_WIDTH +: SUM_WIDTH])),
                     partial_out[s][m], s, m);
      end
    end
  endtask

  // Drive the ring input of the first slice three steps late, split at random
  task automatic drive_ring();
    int s;
    s = step - 3;
    for (int m = 0; m < RING_POSITIONS; m++) begin
      logic [SUM_WIDTH-1:0] part;
      logic [SUM_WIDTH-1:0] whole;
      part = SUM_WIDTH'($urandom);
      whole = (s >= 0) ? partial_in[s][m][SUM_WIDTH-1:0] : '0;
      if (fault == "ring" && m == 4) whole = whole + 1'b1;
      ring_in_sum[m*SUM_WIDTH +: SUM_WIDTH] = part;
      ring_in_carry[m*SUM_WIDTH +: SUM_WIDTH] = whole - part;
    end
  endtask

  // Advance one step: new samples, then the edge
  task automatic advance(input bit check);
    @(negedge clk);
    drive_samples(step);
    predict(step, check);
    drive_ring();
    compare();
    step++;
  endtask

  task automatic random_samples(input int s);
    for (int p = 0; p < SAMPLES; p++) sample_at[s][p] = $urandom_range(0, 63) - 32;
  endtask

  task automatic impulse_samples(input int s, input int position);
    for (int p = 0; p < SAMPLES; p++) sample_at[s][p] = 0;
    sample_at[s][position - FIRST_SAMPLE] = ($urandom_range(0, 1) == 1) ? 31 : -32;
  endtask

  // Load every live value through the lanes in a random order, with unknown indices among them
  task automatic broadcast();
    int index_list [$];
    int data_list [$];
    int e;
    int c;
    int order [];
    int unknown [7] = '{13, 15, 19, 24, 31, LIVE_PAIR + 16 * PAIRS, 511};
    // Let the checked steps leave the pipeline before any entry changes
    for (int k = 0; k < 9; k++) begin
      random_samples(step);
      advance(1'b0);
    end
    for (int g = 0; g < 3; g++) begin
      for (int u = 0; u < 2; u++) begin
        for (int v = 0; v < 2; v++) begin
          e = taps[3 * g] + (u ? -taps[3 * g + 1] : taps[3 * g + 1]) + (v ? -taps[3 * g + 2] : taps[3 * g + 2]);
          if (fault == "table" && g == 1 && u == 1) e = e + 2;
          index_list.push_back(4 * g + 2 * u + v);
          data_list.push_back(e);
        end
      end
    end
    c = 0;
    for (int k = 0; k < 9; k++) c -= taps[k];
    index_list.push_back(LIVE_CORRECTION);
    data_list.push_back(c);
    for (int t = 0; t < 3; t++) begin
      index_list.push_back(LIVE_THRESHOLD + t);
      data_list.push_back(threshold[t]);
    end
    for (int l = 0; l < 4; l++) begin
      index_list.push_back(LIVE_LEVEL + l);
      data_list.push_back(level_value[l]);
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 16; a++) begin
        index_list.push_back(LIVE_PAIR + 16 * p + a);
        data_list.push_back(pair_table[p][a]);
      end
    end
    foreach (unknown[k]) begin
      index_list.push_back(unknown[k]);
      data_list.push_back(int'($urandom));
    end
    order = new[index_list.size()];
    foreach (order[k]) order[k] = k;
    order.shuffle();
    e = 0;
    while (e < order.size()) begin
      random_samples(step);
      @(negedge clk);
      upd_valid = '0;
      for (int l = 0; l < UPDATE_LANES; l++) begin
        if (e < order.size() && $urandom_range(0, 3) != 0) begin
          upd_valid[l] = 1'b1;
          upd_index[l*UPDATE_INDEX_WIDTH +: UPDATE_INDEX_WIDTH] = UPDATE_INDEX_WIDTH'(index_list[order[e]]);
          upd_data[l*UPDATE_DATA_WIDTH +: UPDATE_DATA_WIDTH] = UPDATE_DATA_WIDTH'(data_list[order[e]]);
          e++;
        end else begin
          upd_index[l*UPDATE_INDEX_WIDTH +: UPDATE_INDEX_WIDTH] = UPDATE_INDEX_WIDTH'($urandom);
          upd_data[l*UPDATE_DATA_WIDTH +: UPDATE_DATA_WIDTH] = UPDATE_DATA_WIDTH'($urandom);
        end
      end
      drive_samples(step);
      predict(step, 1'b0);
      drive_ring();
      compare();
      step++;
    end
    @(negedge clk);
    upd_valid = '0;
    // Let the last beat reach the tables before any step is checked
    random_samples(step);
    drive_samples(step);
    predict(step, 1'b0);
    drive_ring();
    compare();
    step++;
    random_samples(step);
    advance(1'b0);
  endtask

  task automatic random_coefficients(input int tap_range, input int pair_range, input int level_range);
    for (int k = 0; k < 9; k++) taps[k] = $urandom_range(0, 2 * tap_range - 1) - tap_range;
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 16; a++) pair_table[p][a] = $urandom_range(0, 2 * pair_range - 1) - pair_range;
    end
    for (int t = 0; t < 3; t++) threshold[t] = $urandom_range(0, 2 * level_range) - level_range;
    for (int l = 0; l < 4; l++) level_value[l] = $urandom_range(0, 2 * level_range) - level_range;
  endtask

  task automatic run_random(input int count);
    for (int k = 0; k < count; k++) begin
      random_samples(step);
      advance(1'b1);
    end
  endtask

  task automatic run_impulses();
    for (int p = FIRST_SAMPLE; p < FIRST_SAMPLE + SAMPLES; p++) begin
      impulse_samples(step, p);
      advance(1'b1);
    end
  endtask

  // Capture 64 steps, read one position during the capture, then read them all back
  int word_step;
  task automatic run_capture();
    int start_step;
    int expected_field;
    int got;
    int requests [$];
    int request_step [$];
    int order [];
    int k;
    int s;
    int word;
    int position;
    int slice;
    bit read_seen;
    int busy_steps;
    random_samples(step);
    @(negedge clk);
    cap_start = 1'b1;
    start_step = step;
    drive_samples(step);
    predict(step, 1'b1);
    drive_ring();
    compare();
    step++;
    random_samples(step);
    @(negedge clk);
    cap_start = 1'b0;
    drive_samples(step);
    predict(step, 1'b1);
    drive_ring();
    compare();
    step++;
    busy_steps = 0;
    read_seen = 1'b0;
    // Watch busy and issue one read in the middle of the capture
    for (int c = 0; c < 70; c++) begin
      random_samples(step);
      @(negedge clk);
      busy_steps += int'(first_busy);
      expect_equal("cap_busy", int'(first_busy), int'(step - start_step <= 65), step, 0);
      expect_equal("cap_busy", int'(second_busy), int'(first_busy), step, 1);
      cap_rd_en = (step - start_step == 20);
      cap_rd_word = 6'd5;
      cap_rd_pos = 5'd3;
      if (step - start_step == 20 + READ_LATENCY) expect_equal("cap_rd_valid in capture", int'(first_read_valid), 1, step, 0);
      else expect_equal("cap_rd_valid idle", int'(first_read_valid), 0, step, 0);
      drive_samples(step);
      predict(step, 1'b1);
      drive_ring();
      compare();
      step++;
    end
    $display("  capture: busy for %0d cycles", busy_steps);
    // Read every field of both slices back in a random order
    word_step = start_step + 1 - CAPTURE_LAG + int'(fault == "capture");
    order = new[64 * SLICE_POSITIONS];
    foreach (order[i]) order[i] = i;
    order.shuffle();
    k = 0;
    while (k < order.size() || request_step.size() > 0) begin
      random_samples(step);
      @(negedge clk);
      if (request_step.size() > 0 && request_step[0] == step - READ_LATENCY) begin
        s = requests.pop_front();
        void'(request_step.pop_front());
        word = s / SLICE_POSITIONS;
        position = s % SLICE_POSITIONS;
        for (slice = 0; slice < 2; slice++) begin
          expected_field = (x_of(word_step + word, SLICE_POSITIONS * slice + position) & 63) << 8
                           | gray(level_at[word_step + word][SLICE_POSITIONS * slice + position]) << 6
                           | (error_at[word_step + word][SLICE_POSITIONS * slice + position] & 63);
          got = int'((slice == 0) ? first_read_data : second_read_data);
          expect_equal("capture field", got, expected_field, word, SLICE_POSITIONS * slice + position);
        end
        expect_equal("cap_rd_valid", int'(first_read_valid & second_read_valid), 1, step, 0);
      end else begin
        expect_equal("cap_rd_valid idle", int'(first_read_valid | second_read_valid), 0, step, 0);
      end
      cap_rd_en = 1'b0;
      if (k < order.size() && $urandom_range(0, 4) != 0) begin
        cap_rd_en = 1'b1;
        cap_rd_word = 6'(order[k] / SLICE_POSITIONS);
        cap_rd_pos = 5'(order[k] % SLICE_POSITIONS);
        requests.push_back(order[k]);
        request_step.push_back(step);
        k++;
      end
      drive_samples(step);
      predict(step, 1'b0);
      drive_ring();
      compare();
      step++;
    end
  endtask

  initial begin
    smp_valid = 1'b1;
    cap_start = 1'b0;
    cap_rd_en = 1'b0;
    cap_rd_word = '0;
    cap_rd_pos = '0;
    upd_valid = '0;
    upd_index = '0;
    upd_data = '0;
    ring_in_sum = '0;
    ring_in_carry = '0;
    first_data = '0;
    second_data = '0;
    first_prev = '0;
    second_prev = '0;

    // Reset values: h[0] = 128 and the PAM4 slicer
    void'($value$plusargs("fault=%s", fault));
    $display("veq_slice unit bench, SPAN %0d %s", SPAN, fault);
    taps = '{128, 0, 0, 0, 0, 0, 0, 0, 0};
    foreach (pair_table[p, a]) pair_table[p][a] = 0;
    threshold = '{-4096, 0, 4096};
    level_value = '{-6144, -2048, 2048, 6144};
    for (int k = 0; k < 10; k++) begin
      random_samples(step);
      advance(1'b0);
    end
    rst_n = 1'b1;
    for (int k = 0; k < 3; k++) begin
      random_samples(step);
      advance(1'b0);
    end
    // Control outputs must be known once the reset has acted
    expect_equal("known controls", int'($isunknown({first_valid, first_busy, first_read_valid, second_valid,
                                                    second_busy, second_read_valid})), 0, step, 0);
    $display("phase: reset values");
    run_random(40);
    expect_equal("scan_out", int'(first_scan_out | second_scan_out), 0, step, 0);

    // Random tables at full scale, then small ones that keep the error unclamped
    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 0) random_coefficients(512, 512, 200000);
      else random_coefficients(24, 24, 3000);
      $display("phase: round %0d, broadcast and random samples", round);
      broadcast();
      run_random(60);
      $display("phase: round %0d, impulses", round);
      run_impulses();
    end

    $display("phase: capture");
    run_capture();

    $display("checks: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "veq_slice unit bench failed");
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #(MAX_STEPS * 0.6775 + 100);
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
