// Equalizer testbench package
`timescale 1ns/1ps
package veq_tb_pkg;

  import veq_pkg::*;

  localparam int BLOCK_BITS = POSITIONS * RAW_WIDTH;
  localparam int TAPS = 9;
  localparam int ENTRIES = 16;
  localparam int CAPTURE_WORDS = 64;
  localparam int CAPTURE_POSITIONS = CAPTURE_WORDS * POSITIONS;
  localparam int LOG_DEPTH = 8192;
  localparam int BROADCAST_CYCLES = (12 + 1 + 3 + 4 + ENTRIES * PAIRS) / 2;
  localparam int MASTER_MAX = (1 << 23) - 1;
  localparam int MASTER_MIN = -(1 << 23);

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_MU = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_LEVEL = 16'h0020;
  localparam logic [15:0] ADDR_PASS_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_OFFSET = 16'h0100;
  localparam logic [15:0] ADDR_GAIN = 16'h0300;
  localparam logic [15:0] ADDR_TAP = 16'h0800;
  localparam logic [15:0] ADDR_PAIR = 16'h1000;
  localparam logic [15:0] ADDR_CAPTURE = 16'h4000;
  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h01};

  // CTRL and STATUS bits
  localparam int CAP_START = 0;
  localparam int PASS_START = 1;
  localparam int LOAD = 2;
  localparam int CAPTURE_BUSY = 0;
  localparam int PASS_BUSY = 1;
  localparam int LOAD_BUSY = 2;
  localparam int CLEARING = 3;
  localparam int CAP_PENDING = 4;
  localparam int PASS_PENDING = 5;
  localparam int LOAD_PENDING = 6;

  // Reset values
  localparam int RESET_TAP0 = 128 << 14;
  localparam int RESET_THRESHOLD [3] = '{-4096, 0, 4096};
  localparam int RESET_LEVEL [4] = '{-6144, -2048, 2048, 6144};
  localparam int RESET_MU_LIN = 4;
  localparam int RESET_MU_PAIR = 8;

  // ADC period, read once from the plusarg that the run ends with
  function automatic real period_plusarg();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.6775;
    return value;
  endfunction

  real adc_period_ns = period_plusarg();

  // Error count and reporting
  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Pseudo-random numbers, identical in every simulator for one seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(random_word());
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    longint span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'({32'd0, random_word()} % span));
  endfunction

  // AHB-Lite transfers
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct {
    logic [31:0] address;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    int          waits;
    real         started;
    real         finished;
  } ahb_transfer_t;

  function automatic ahb_transfer_t ahb_single(logic [31:0] address, logic write, logic [31:0] wdata);
    ahb_transfer_t t;
    t.address = address;
    t.write = write;
    t.wdata = wdata;
    t.size = 3'd2;
    t.trans = NONSEQ;
    t.select = 1'b1;
    t.rdata = 32'h0;
    t.error = 1'b0;
    t.dropped = 1'b0;
    t.waits = 0;
    t.started = 0.0;
    t.finished = 0.0;
    return t;
  endfunction

  function automatic bit ahb_is_transfer(ahb_transfer_t t);
    return t.select && (t.trans == NONSEQ || t.trans == SEQ);
  endfunction

  // ADC stream
  typedef enum int {STREAM_RANDOM, STREAM_PAM4, STREAM_VECTORS} stream_t;

  stream_t stream_mode = STREAM_RANDOM;
  logic [BLOCK_BITS-1:0] block_queue [$];
  logic [BLOCK_BITS-1:0] vector_blocks [CAPTURE_WORDS];
  int vector_count = 0;
  int vector_index = 0;
  int pam4_noise = 6;

  // What the ADC sent: block b is at index b mod LOG_DEPTH
  int adc_count = 0;
  logic [BLOCK_BITS-1:0] block_log [LOG_DEPTH];
  int block_tag [LOG_DEPTH];
  real block_time [LOG_DEPTH];

  function automatic logic [BLOCK_BITS-1:0] random_block();
    logic [BLOCK_BITS-1:0] block;
    for (int k = 0; k < POSITIONS; k++)
      block[RAW_WIDTH*k +: RAW_WIDTH] = 7'(random_range(0, 127));
    return block;
  endfunction

  // Draw samples near the four PAM4 levels of the trimmed scale
  function automatic logic [BLOCK_BITS-1:0] pam4_block();
    logic [BLOCK_BITS-1:0] block;
    int level;
    int raw;
    for (int k = 0; k < POSITIONS; k++) begin
      level = 16 * random_range(0, 3) - 24;
      raw = 64 + 2 * level + random_range(-pam4_noise, pam4_noise);
      block[RAW_WIDTH*k +: RAW_WIDTH] = 7'(raw < 0 ? 0 : raw > 127 ? 127 : raw);
    end
    return block;
  endfunction

  function automatic logic [BLOCK_BITS-1:0] adc_next_block();
    logic [BLOCK_BITS-1:0] block;
    int tag;
    tag = -1;
    if (block_queue.size() > 0) begin
      block = block_queue.pop_front();
      tag = -2;
    end else if (stream_mode == STREAM_VECTORS && vector_count > 0) begin
      block = vector_blocks[vector_index];
      tag = vector_index;
      vector_index = (vector_index + 1) % vector_count;
    end else if (stream_mode == STREAM_PAM4) begin
      block = pam4_block();
    end else begin
      block = random_block();
    end
    block_log[adc_count % LOG_DEPTH] = block;
    block_tag[adc_count % LOG_DEPTH] = tag;
    block_time[adc_count % LOG_DEPTH] = $realtime;
    adc_count++;
    return block;
  endfunction

  // Register contents that the function depends on
  typedef struct {
    int offset [POSITIONS];
    int gain [POSITIONS];
  } trim_t;

  typedef struct {
    int tap [TAPS];
    int pair [PAIRS][ENTRIES];
    int threshold [3];
    int level [4];
  } live_t;

  typedef struct {
    int tap [TAPS];
    int pair [PAIRS][ENTRIES];
    int threshold [3];
    int level [4];
    int mu_lin;
    int mu_pair;
  } master_t;

  typedef struct {
    int sample [POSITIONS];
    int level [POSITIONS];
    int error [POSITIONS];
    int sum [POSITIONS];
    logic [2*POSITIONS-1:0] decisions;
  } result_t;

  // Arithmetic helpers
  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int sign_extend(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  function automatic int symbol(int sample);
    return (sample >> 4) & 3;
  endfunction

  function automatic int pair_near(int p);
    int j;
    j = 1;
    while (j * (j + 1) / 2 <= p)
      j++;
    return p - j * (j - 1) / 2;
  endfunction

  function automatic int pair_far(int p);
    int j;
    j = 1;
    while (j * (j + 1) / 2 <= p)
      j++;
    return j;
  endfunction

  function automatic int gray(int level);
    return level ^ (level >> 1);
  endfunction

  // Reset contents
  function automatic trim_t reset_trim();
    trim_t trim;
    for (int k = 0; k < POSITIONS; k++) begin
      trim.offset[k] = 0;
      trim.gain[k] = 128;
    end
    return trim;
  endfunction

  function automatic master_t reset_master();
    master_t master;
    for (int k = 0; k < TAPS; k++)
      master.tap[k] = k == 0 ? RESET_TAP0 : 0;
    for (int p = 0; p < PAIRS; p++)
      for (int a = 0; a < ENTRIES; a++)
        master.pair[p][a] = 0;
    for (int t = 0; t < 3; t++)
      master.threshold[t] = RESET_THRESHOLD[t];
    for (int l = 0; l < 4; l++)
      master.level[l] = RESET_LEVEL[l];
    master.mu_lin = RESET_MU_LIN;
    master.mu_pair = RESET_MU_PAIR;
    return master;
  endfunction

  // Live values from masters
  function automatic int live_of(int master);
    return int'(clamp((longint'(master) + 8192) >>> 14, -512, 511));
  endfunction

  function automatic live_t derive(master_t master);
    live_t live;
    for (int k = 0; k < TAPS; k++)
      live.tap[k] = live_of(master.tap[k]);
    for (int p = 0; p < PAIRS; p++)
      for (int a = 0; a < ENTRIES; a++)
        live.pair[p][a] = live_of(master.pair[p][a]);
    for (int t = 0; t < 3; t++)
      live.threshold[t] = master.threshold[t];
    for (int l = 0; l < 4; l++)
      live.level[l] = master.level[l];
    return live;
  endfunction

  // Trim
  function automatic int trim_sample(int raw, int offset, int gain);
    int difference;
    int product;
    difference = (raw - 64) - offset;
    product = difference * gain;
    return int'(clamp((product + 128) >>> 8, -32, 31));
  endfunction

  function automatic void trim_block(logic [BLOCK_BITS-1:0] raw, trim_t trim, output int sample [POSITIONS]);
    for (int k = 0; k < POSITIONS; k++)
      sample[k] = trim_sample(int'(raw[RAW_WIDTH*k +: RAW_WIDTH]), trim.offset[k], trim.gain[k]);
  endfunction

  // Filter, slicer and error, in direct form
  function automatic result_t equalize(int previous [POSITIONS], int current [POSITIONS], live_t live);
    result_t result;
    int history [2*POSITIONS];
    longint sum;
    int level;
    int address;
    for (int k = 0; k < POSITIONS; k++) begin
      history[k] = previous[k];
      history[POSITIONS+k] = current[k];
    end
    for (int n = 0; n < POSITIONS; n++) begin
      sum = 0;
      for (int k = 0; k < TAPS; k++)
        sum += longint'(live.tap[k]) * history[POSITIONS+n-k];
      for (int p = 0; p < PAIRS; p++) begin
        address = 4 * symbol(history[POSITIONS+n-pair_near(p)]) + symbol(history[POSITIONS+n-pair_far(p)]);
        sum += live.pair[p][address];
      end
      sum = 2 * sum;
      level = 0;
      for (int t = 0; t < 3; t++)
        level += sum >= live.threshold[t] ? 1 : 0;
      result.sample[n] = current[n];
      result.sum[n] = int'(sum);
      result.level[n] = level;
      result.error[n] = int'(clamp((sum - live.level[level] + 32) >>> 6, -32, 31));
      result.decisions[2*n +: 2] = 2'(gray(level));
    end
    return result;
  endfunction

  // Capture field of one position
  function automatic logic [13:0] capture_field(result_t result, int m);
    return {6'(result.sample[m]), 2'(gray(result.level[m])), 6'(result.error[m])};
  endfunction

  // LMS pass over a capture, in index order
  function automatic master_t lms_pass(master_t master, int sample [CAPTURE_POSITIONS], int error [CAPTURE_POSITIONS]);
    longint step;
    int address;
    for (int i = 8; i < CAPTURE_POSITIONS; i++) begin
      for (int k = 0; k < TAPS; k++) begin
        step = (longint'(error[i]) * sample[i-k]) * (longint'(1) << master.mu_lin);
        master.tap[k] = int'(clamp(longint'(master.tap[k]) - step, MASTER_MIN, MASTER_MAX));
      end
      for (int p = 0; p < PAIRS; p++) begin
        address = 4 * symbol(sample[i-pair_near(p)]) + symbol(sample[i-pair_far(p)]);
        step = longint'(error[i]) * (longint'(1) << master.mu_pair);
        master.pair[p][address] = int'(clamp(longint'(master.pair[p][address]) - step, MASTER_MIN, MASTER_MAX));
      end
    end
    return master;
  endfunction

endpackage
