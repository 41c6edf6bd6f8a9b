// Adaptation partition unit testbench
module veq_adapt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import veq_pkg::*;

  localparam real HALF_PERIOD = 0.33875;
  localparam int TAPS = 9;
  localparam int CAPTURE_POSITIONS = 4608;
  localparam int PIPE_DEPTH = 16;
  localparam int CAPTURE_WRITE_CYCLES = 65;

  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CTRL = 'h0004;
  localparam int ADDR_STATUS = 'h0008;
  localparam int ADDR_MU = 'h000c;
  localparam int ADDR_THR = 'h0010;
  localparam int ADDR_LVL = 'h0020;
  localparam int ADDR_COUNT = 'h0030;
  localparam int ADDR_OFFSET = 'h0100;
  localparam int ADDR_GAIN = 'h0300;
  localparam int ADDR_TAP = 'h0800;
  localparam int ADDR_PAIR = 'h1000;
  localparam int ADDR_CAPTURE = 'h4000;

  localparam int CAPTURE_BUSY = 1;
  localparam int PASS_BUSY = 2;
  localparam int LOAD_BUSY = 4;
  localparam int CLEARING = 8;
  localparam int LOAD_PENDING = 64;

  // Clock and ports
  logic                                        clk = 1'b0;
  logic                                        rst_n = 1'b0;
  logic                                        cfg_req = 1'b0;
  logic                                        cfg_write = 1'b0;
  logic [13:0]                                 cfg_addr = '0;
  logic [31:0]                                 cfg_wdata = '0;
  logic                                        cfg_ack;
  logic                                        cfg_err;
  logic [31:0]                                 cfg_rdata;
  logic                                        cap_start;
  logic                                        cap_busy = 1'b0;
  logic                                        cap_rd_en;
  logic [1:0]                                  cap_rd_slice;
  logic [5:0]                                  cap_rd_word;
  logic [4:0]                                  cap_rd_pos;
  logic                                        cap_rd_valid;
  logic [CAPTURE_FIELD_WIDTH-1:0]              cap_rd_data;
  logic [UPDATE_LANES-1:0]                     upd_valid;
  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]  upd_index;
  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]   upd_data;
  logic [ADAPT_CHAINS-1:0]                     scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  veq_adapt dut (
    .rx_clk       (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .cap_start    (cap_start),
    .cap_busy     (cap_busy),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_slice (cap_rd_slice),
    .cap_rd_word  (cap_rd_word),
    .cap_rd_pos   (cap_rd_pos),
    .cap_rd_valid (cap_rd_valid),
    .cap_rd_data  (cap_rd_data),
    .upd_valid    (upd_valid),
    .upd_index    (upd_index),
    .upd_data     (upd_data)
  );

  // Bookkeeping
  int errors = 0;
  int cycle = 0;
  int latency = 3;
  int unsigned seed = 1;
  int unsigned rng_state;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Judge the outputs only once the first reset has acted
  int  reset_cycles = 0;
  bit  judging = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_cycles >= 3) begin
      judging <= 1'b1;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int sign_extend(input int value, input int width);
    int shift;
    shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  // Capture contents and the behavioural capture responder
  logic [CAPTURE_FIELD_WIDTH-1:0] capture [CAPTURE_POSITIONS];
  int                             capture_mode = 0;
  logic                           pipe_valid [PIPE_DEPTH];
  logic [CAPTURE_FIELD_WIDTH-1:0] pipe_data [PIPE_DEPTH];
  int                             capture_timer = 0;
  logic                           capture_window = 1'b0;

  initial begin
    for (int k = 0; k < PIPE_DEPTH; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_data[k] = '0;
    end
  end

  // Symbols that lose an update where a pair's cycle follows its bank conflicts
  int review_symbols [6] = '{0, 0, 0, 1, 0, 2};

  task automatic fill_capture(input int mode);
    int sample_const;
    int error_const;
    int value;
    sample_const = random_range(-32, 31);
    error_const = random_range(-32, 31);
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      case (mode)
        1: value = ((sample_const & 63) << 8) | (random_range(0, 3) << 6) | (random_range(0, 63));
        2: value = ((((random_word() & 1) != 0 ? sample_const : -sample_const - 1) & 63) << 8)
                   | (random_range(0, 3) << 6) | (error_const & 63);
        3: value = (((review_symbols[i % 6] << 4) | random_range(0, 15)) << 8)
                   | (random_range(0, 3) << 6) | random_range(0, 63);
        4: value = (random_range(0, 15) << 8) | (random_range(0, 3) << 6) | random_range(0, 63);
        default: value = int'(random_word() & 16'h3fff);
      endcase
      capture[i] = CAPTURE_FIELD_WIDTH'(value);
    end
  endtask

  always @(posedge clk) begin
    for (int k = PIPE_DEPTH - 1; k > 0; k--) begin
      pipe_valid[k] <= pipe_valid[k - 1];
      pipe_data[k] <= pipe_data[k - 1];
    end
    pipe_valid[0] <= cap_rd_en;
    pipe_data[0] <= cap_rd_en ? capture[72 * int'(cap_rd_word) + 18 * int'(cap_rd_slice) + int'(cap_rd_pos)] : 'x;
  end

  assign cap_rd_valid = pipe_valid[latency - 1];
  assign cap_rd_data = pipe_data[latency - 1];

  // Slices raise cap_busy a few cycles after the start pulse and write 64 words
  always @(posedge clk) begin
    if (!judging) begin
      cap_busy <= 1'b0;
    end else if (cap_start) begin
      if (capture_window) begin
        fail("cap_start while a capture is being written");
      end
      capture_window <= 1'b1;
      capture_timer <= 1;
      fill_capture(capture_mode);
    end else if (capture_timer != 0) begin
      capture_timer <= capture_timer + 1;
      if (capture_timer == 3) begin
        cap_busy <= 1'b1;
      end
      if (capture_timer == 3 + CAPTURE_WRITE_CYCLES) begin
        cap_busy <= 1'b0;
        capture_timer <= 0;
        capture_window <= 1'b0;
      end
    end
    if (judging && cap_rd_en && capture_window) begin
      fail("capture read while the capture is written");
    end
  end

  // Read rate of the pass
  int read_count = 0;
  int first_read = -1;
  int last_read = -1;

  always @(posedge clk) begin
    if (judging && cap_rd_en) begin
      if (first_read < 0) begin
        first_read <= cycle;
      end
      last_read <= cycle;
      read_count <= read_count + 1;
    end
  end

  // Live value monitor
  int  live_value [512];
  bit  live_seen [512];
  int  beat_count = 0;
  int  host_beats = 0;

  function automatic bit known_index(input int index);
    return index < 13 || (index >= 16 && index <= 18) || (index >= 20 && index <= 23)
           || (index >= LIVE_PAIR && index < LIVE_PAIR + 16 * PAIRS);
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < UPDATE_LANES; l++) begin
      if (judging && upd_valid[l]) begin
        int index;
        int value;
        if ($isunknown({upd_index[l * UPDATE_INDEX_WIDTH +: UPDATE_INDEX_WIDTH],
                        upd_data[l * UPDATE_DATA_WIDTH +: UPDATE_DATA_WIDTH]})) begin
          fail($sformatf("unknown index or data on lane %0d", l));
        end
        index = int'(upd_index[l * UPDATE_INDEX_WIDTH +: UPDATE_INDEX_WIDTH]);
        value = sign_extend(int'(upd_data[l * UPDATE_DATA_WIDTH +: UPDATE_DATA_WIDTH]), UPDATE_DATA_WIDTH);
        if (!known_index(index)) begin
          fail($sformatf("broadcast of unknown index %0d", index));
        end
        live_value[index] = value;
        live_seen[index] = 1'b1;
        beat_count++;
      end
    end
    if (judging && upd_valid == 2'b01) begin
      int index;
      index = int'(upd_index[UPDATE_INDEX_WIDTH-1:0]);
      if (index >= 16 && index <= 23) begin
        host_beats++;
      end
    end
  end

  // Control outputs are known once the reset has acted
  always @(posedge clk) begin
    if (judging && $isunknown({cfg_ack, cap_start, cap_rd_en, upd_valid, scan_out})) begin
      fail("unknown control output");
    end
    if (judging && cap_rd_en && $isunknown({cap_rd_slice, cap_rd_word, cap_rd_pos})) begin
      fail("unknown capture read address");
    end
  end

  // Register access counts
  int requests = 0;
  int acks = 0;

  always @(posedge clk) begin
    if (cfg_req) begin
      requests <= requests + 1;
    end
    if (judging && cfg_ack) begin
      acks <= acks + 1;
      if (acks + 1 > requests) begin
        fail("cfg_ack without a request");
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic access(input bit write, input int address, input int data,
                        output int read_value, output bit error_flag);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = 14'(address >> 2);
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_wdata = 'x;
    waited = 0;
    while (!cfg_ack && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for address 0x%04x", address));
      read_value = 0;
      error_flag = 1'b1;
    end else begin
      if ($isunknown({cfg_err, cfg_rdata})) begin
        fail($sformatf("unknown response for address 0x%04x", address));
      end
      read_value = int'(cfg_rdata);
      error_flag = cfg_err;
    end
  endtask

  task automatic write_register(input int address, input int data, input bit expect_error);
    int unused;
    bit error_flag;
    access(1'b1, address, data, unused, error_flag);
    if (error_flag != expect_error) begin
      fail($sformatf("write 0x%04x ended with err=%0d", address, error_flag));
    end
  endtask

  task automatic read_register(input int address, output int value, input bit expect_error);
    bit error_flag;
    access(1'b0, address, 0, value, error_flag);
    if (error_flag != expect_error) begin
      fail($sformatf("read 0x%04x ended with err=%0d", address, error_flag));
    end
  endtask

  task automatic expect_register(input int address, input int expected);
    int value;
    read_register(address, value, 1'b0);
    if (value != expected) begin
      fail($sformatf("read 0x%04x gave 0x%08x, expected 0x%08x", address, value, expected));
    end
  endtask

  task automatic wait_idle(input int limit);
    int status;
    int waited;
    waited = 0;
    read_register(ADDR_STATUS, status, 1'b0);
    while ((status & 8'h7f) != 0 && waited < limit) begin
      cycles(50);
      waited += 50;
      read_register(ADDR_STATUS, status, 1'b0);
    end
    if ((status & 8'h7f) != 0) begin
      fail($sformatf("still busy, STATUS 0x%02x", status));
    end
  endtask

  // Reference masters and settings
  int master_tap [TAPS];
  int master_pair [PAIRS][16];
  int mu_lin = 4;
  int mu_pair = 8;
  int thresholds [3] = '{-4096, 0, 4096};
  int levels [4] = '{-6144, -2048, 2048, 6144};

  function automatic int clamp_master(input longint value);
    if (value > longint'(8388607)) begin
      return 8388607;
    end
    if (value < longint'(-8388608)) begin
      return -8388608;
    end
    return int'(value);
  endfunction

  function automatic int round_live(input int master);
    int whole;
    whole = (master + 8192) >>> 14;
    if (whole > 511) begin
      whole = 511;
    end
    if (whole < -512) begin
      whole = -512;
    end
    return whole;
  endfunction

  task automatic reference_pass();
    int sample [CAPTURE_POSITIONS];
    int error_value [CAPTURE_POSITIONS];
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      logic [CAPTURE_FIELD_WIDTH-1:0] field;
      field = capture[i];
      sample[i] = sign_extend(int'(field[13:8]), 6);
      error_value[i] = sign_extend(int'(field[5:0]), 6);
    end
    for (int i = 8; i < CAPTURE_POSITIONS; i++) begin
      for (int k = 0; k < TAPS; k++) begin
        master_tap[k] = clamp_master(longint'(master_tap[k])
                                     - (longint'(error_value[i] * sample[i - k]) <<< mu_lin));
      end
      for (int j = 1; j < SPAN; j++) begin
        for (int i0 = 0; i0 < j; i0++) begin
          int p;
          int a;
          p = j * (j - 1) / 2 + i0;
          a = 4 * ((sample[i - i0] >>> 4) & 3) + ((sample[i - j] >>> 4) & 3);
          master_pair[p][a] = clamp_master(longint'(master_pair[p][a])
                                           - (longint'(error_value[i]) <<< mu_pair));
        end
      end
    end
  endtask

  function automatic int expected_live(input int index);
    int h [TAPS];
    for (int k = 0; k < TAPS; k++) begin
      h[k] = round_live(master_tap[k]);
    end
    if (index < 12) begin
      int g;
      int u;
      int v;
      g = index / 4;
      u = (index / 2) % 2;
      v = index % 2;
      return h[3 * g] + (u != 0 ? -h[3 * g + 1] : h[3 * g + 1]) + (v != 0 ? -h[3 * g + 2] : h[3 * g + 2]);
    end
    if (index == 12) begin
      int sum;
      sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        sum += h[k];
      end
      return -sum;
    end
    if (index >= 16 && index <= 18) begin
      return thresholds[index - 16];
    end
    if (index >= 20 && index <= 23) begin
      return levels[index - 20];
    end
    return round_live(master_pair[(index - LIVE_PAIR) / 16][(index - LIVE_PAIR) % 16]);
  endfunction

  task automatic clear_live();
    for (int k = 0; k < 512; k++) begin
      live_seen[k] = 1'b0;
    end
  endtask

  task automatic check_broadcast(input string label);
    int missing;
    int wrong;
    missing = 0;
    wrong = 0;
    for (int index = 0; index < 512; index++) begin
      if (known_index(index)) begin
        if (!live_seen[index]) begin
          missing++;
        end else if (live_value[index] != expected_live(index)) begin
          wrong++;
          if (wrong <= 5) begin
            fail($sformatf("%s: live %0d is %0d, expected %0d", label, index,
                           live_value[index], expected_live(index)));
          end
        end
      end else if (live_seen[index]) begin
        fail($sformatf("%s: index %0d was broadcast", label, index));
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d live indices never broadcast", label, missing));
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d live values differ", label, wrong));
    end
    $display("%s: broadcast checked, %0d indices", label, 13 + 7 + 16 * PAIRS);
  endtask

  task automatic check_masters(input string label);
    int value;
    int wrong;
    wrong = 0;
    for (int k = 0; k < TAPS; k++) begin
      read_register(ADDR_TAP + 4 * k, value, 1'b0);
      if (value != master_tap[k]) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("%s: TAP[%0d] is %0d, expected %0d", label, k, value, master_tap[k]));
        end
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 16; a++) begin
        read_register(ADDR_PAIR + 64 * p + 4 * a, value, 1'b0);
        if (value != master_pair[p][a]) begin
          wrong++;
          if (wrong <= 5) begin
            fail($sformatf("%s: PAIR[%0d][%0d] is %0d, expected %0d", label, p, a, value,
                           master_pair[p][a]));
          end
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d masters differ", label, wrong));
    end
    $display("%s: %0d masters checked", label, TAPS + 16 * PAIRS);
  endtask

  task automatic write_masters(input int spread);
    for (int k = 0; k < TAPS; k++) begin
      master_tap[k] = random_range(-spread, spread - 1);
      write_register(ADDR_TAP + 4 * k, master_tap[k], 1'b0);
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 16; a++) begin
        master_pair[p][a] = random_range(-spread, spread - 1);
        write_register(ADDR_PAIR + 64 * p + 4 * a, master_pair[p][a], 1'b0);
      end
    end
  endtask

  task automatic write_mu(input int lin, input int pair);
    mu_lin = lin;
    mu_pair = pair;
    write_register(ADDR_MU, (pair << 8) | lin, 1'b0);
    expect_register(ADDR_MU, (pair << 8) | lin);
  endtask

  // Capture then pass, with the checks made while the pass runs
  task automatic run_pass(input string label, input int mode);
    int status;
    int count_early;
    int count_late;
    int cycle_early;
    int cycle_late;
    int value;
    capture_mode = mode;
    read_count = 0;
    first_read = -1;
    clear_live();
    write_register(ADDR_CTRL, 3, 1'b0);
    read_register(ADDR_STATUS, status, 1'b0);
    if ((status & (CAPTURE_BUSY | 16)) == 0 || (status & 32) == 0) begin
      fail($sformatf("%s: STATUS 0x%02x after CAP_START|PASS_START", label, status));
    end
    read_register(ADDR_CAPTURE, value, 1'b1);
    while ((status & PASS_BUSY) == 0) begin
      read_register(ADDR_STATUS, status, 1'b0);
    end
    if (read_count == 0 && capture_window) begin
      fail($sformatf("%s: pass started before the capture ended", label));
    end
    reference_pass();

    // Refuse the windows while the pass runs
    read_register(ADDR_TAP, value, 1'b1);
    write_register(ADDR_PAIR + 4, 5, 1'b1);
    read_register(ADDR_PAIR, value, 1'b1);
    read_register(ADDR_CAPTURE + 4 * 100, value, 1'b1);

    // Write MU while the pass runs, which only the next pass may use
    write_mu(random_range(0, 6), random_range(0, 10));

    // Sample PASS_COUNT twice for the rate
    cycles(500);
    read_register(ADDR_COUNT, count_early, 1'b0);
    cycle_early = cycle;
    cycles(2000);
    read_register(ADDR_COUNT, count_late, 1'b0);
    cycle_late = cycle;
    if ((count_late - count_early) * 2 < cycle_late - cycle_early - 2
        || (count_late - count_early) * 2 > cycle_late - cycle_early + 2) begin
      fail($sformatf("%s: PASS_COUNT moved %0d in %0d cycles", label, count_late - count_early,
                     cycle_late - cycle_early));
    end

    wait_idle(20000);
    if (read_count != CAPTURE_POSITIONS) begin
      fail($sformatf("%s: %0d capture reads", label, read_count));
    end
    if (last_read - first_read != 2 * (CAPTURE_POSITIONS - 1)) begin
      fail($sformatf("%s: reads spread over %0d cycles", label, last_read - first_read));
    end
    $display("%s: %0d reads in %0d cycles", label, read_count, last_read - first_read + 1);
    expect_register(ADDR_COUNT, CAPTURE_POSITIONS);
    check_broadcast(label);
    check_masters(label);
  endtask

  task automatic check_defaults(input string label);
    expect_register(ADDR_MU, 'h0804);
    for (int t = 0; t < 3; t++) begin
      expect_register(ADDR_THR + 4 * t, thresholds[t]);
    end
    for (int l = 0; l < 4; l++) begin
      expect_register(ADDR_LVL + 4 * l, levels[l]);
    end
    expect_register(ADDR_COUNT, 0);
    for (int k = 0; k < TAPS; k++) begin
      master_tap[k] = (k == 0) ? 128 << 14 : 0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 16; a++) begin
        master_pair[p][a] = 0;
      end
    end
    check_masters(label);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    cycles(12);
    rst_n = 1'b1;
    mu_lin = 4;
    mu_pair = 8;
    thresholds = '{-4096, 0, 4096};
    levels = '{-6144, -2048, 2048, 6144};
  endtask

  // Watchdog
  initial begin
    #(2.0 * HALF_PERIOD * 400000);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    int value;
    int status;
    int beats_before;
    int new_threshold;
    int index;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 3;
    end
    rng_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    $display("seed %0d, capture read latency %0d, SPAN %0d", seed, latency, SPAN);
    fill_capture(0);

    // Reset and bank clearing
    apply_reset();
    cycles(1);
    read_register(ADDR_STATUS, status, 1'b0);
    if ((status & CLEARING) == 0) begin
      fail($sformatf("STATUS 0x%02x right after reset, CLEARING expected", status));
    end
    read_register(ADDR_TAP, value, 1'b1);
    write_register(ADDR_PAIR, 1, 1'b1);
    cycles(30);
    expect_register(ADDR_STATUS, 0);
    check_defaults("reset");

    // Addresses that must end with ERROR
    read_register(ADDR_ID, value, 1'b1);
    read_register(ADDR_OFFSET, value, 1'b1);
    read_register(ADDR_GAIN + 4 * 71, value, 1'b1);
    read_register(ADDR_TAP + 4 * TAPS, value, 1'b1);
    read_register(ADDR_PAIR + 64 * PAIRS, value, 1'b1);
    read_register(ADDR_CAPTURE + 4 * CAPTURE_POSITIONS, value, 1'b1);
    read_register('h001c, value, 1'b1);
    read_register('h0034, value, 1'b1);
    read_register('h2000, value, 1'b1);
    write_register(ADDR_STATUS, 0, 1'b1);
    write_register(ADDR_COUNT, 0, 1'b1);
    write_register(ADDR_CAPTURE, 0, 1'b1);
    write_register(ADDR_ID, 0, 1'b1);
    expect_register(ADDR_CTRL, 0);
    $display("error responses checked");

    // Host THR and LVL writes go out at once
    for (int t = 0; t < 7; t++) begin
      new_threshold = random_range(-524288, 524287);
      index = (t < 3) ? 16 + t : 20 + t - 3;
      live_seen[index] = 1'b0;
      write_register((t < 3) ? ADDR_THR + 4 * t : ADDR_LVL + 4 * (t - 3), new_threshold | 32'hfff00000, 1'b0);
      if (t < 3) begin
        thresholds[t] = new_threshold;
      end else begin
        levels[t - 3] = new_threshold;
      end
      cycles(4);
      if (!live_seen[index] || live_value[index] != new_threshold) begin
        fail($sformatf("host write of live %0d not sent", index));
      end
      expect_register((t < 3) ? ADDR_THR + 4 * t : ADDR_LVL + 4 * (t - 3), new_threshold);
    end
    $display("host THR and LVL writes checked");

    // Capture reads through the register window
    for (int k = 0; k < 40; k++) begin
      int i;
      i = (k < 2) ? k * (CAPTURE_POSITIONS - 1) : random_range(0, CAPTURE_POSITIONS - 1);
      expect_register(ADDR_CAPTURE + 4 * i, int'(capture[i]));
    end
    $display("capture window reads checked");

    // Passes on random data, constant symbols and repeating symbols
    write_mu(random_range(0, 6), random_range(0, 10));
    write_masters(1 << 21);
    check_masters("written");
    run_pass("pass on random data", 0);

    write_mu(random_range(0, 15), random_range(0, 15));
    run_pass("pass on constant symbols", 1);

    write_mu(random_range(0, 3), random_range(8, 15));
    write_masters(1 << 23);
    run_pass("pass on repeating symbols", 2);

    write_mu(random_range(0, 6), random_range(4, 12));
    run_pass("pass on symbols 0, 0, 0, 1, 0, 2", 3);
    run_pass("pass on zero symbols", 4);

    // Load with a host write and refused accesses while it runs
    write_masters(1 << 23);
    clear_live();
    host_beats = 0;
    write_register(ADDR_CTRL, 4, 1'b0);
    read_register(ADDR_STATUS, status, 1'b0);
    if ((status & LOAD_BUSY) == 0) begin
      fail($sformatf("STATUS 0x%02x during load", status));
    end
    new_threshold = random_range(-524288, 524287);
    thresholds[0] = new_threshold;
    write_register(ADDR_THR, new_threshold, 1'b0);
    read_register(ADDR_TAP + 4, value, 1'b1);
    write_register(ADDR_PAIR, 1, 1'b1);
    wait_idle(2000);
    if (host_beats == 0) begin
      fail("no host beat on a free cycle during the load");
    end
    check_broadcast("load");
    check_masters("load");

    // A load waits for a running pass
    capture_mode = 0;
    write_register(ADDR_CTRL, 1, 1'b0);
    read_register(ADDR_CAPTURE, value, 1'b1);
    wait_idle(1000);
    clear_live();
    beats_before = beat_count;
    write_register(ADDR_CTRL, 2, 1'b0);
    write_register(ADDR_CTRL, 4, 1'b0);
    read_register(ADDR_STATUS, status, 1'b0);
    if ((status & (PASS_BUSY | LOAD_PENDING)) != (PASS_BUSY | LOAD_PENDING) || (status & LOAD_BUSY) != 0) begin
      fail($sformatf("STATUS 0x%02x with a load behind a pass", status));
    end
    reference_pass();
    wait_idle(20000);
    if (beat_count - beats_before != 2 * (13 + 7 + 16 * PAIRS)) begin
      fail($sformatf("%0d entries broadcast by a pass and a load", beat_count - beats_before));
    end
    check_broadcast("pass then load");
    check_masters("pass then load");

    // Reset in the middle of a pass clears the masters
    write_register(ADDR_CTRL, 2, 1'b0);
    cycles(3000);
    apply_reset();
    cycles(1);
    write_register(ADDR_TAP, 0, 1'b1);
    cycles(40);
    expect_register(ADDR_STATUS, 0);
    check_defaults("reset during a pass");

    cycles(20);
    if (requests != acks) begin
      fail($sformatf("%0d requests and %0d acks", requests, acks));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
