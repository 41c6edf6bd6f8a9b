// Equalizer top-level testbench
`timescale 1ns/1ps
module veq_tb;

  import veq_pkg::*;
  import veq_tb_pkg::*;

  localparam int SPEC_LATENCY = 15;
  localparam int SPEC_FEEDTHROUGH = 3;
  localparam int ROW_DEPTH = 16384;
  localparam int TX_DEPTH = 64;

  // The shortest rx reset is 6 ns and nine rx_clk cycles, and nine cycles are the longer
  localparam real RX_RESET_NS = 6.1;

  // Blocks launched this long after an access completes are taken to see its change.
  // The crossing's acknowledge alone takes longer than the few cycles a change needs.
  localparam int SETTLE_MARGIN = 8;

  // Run options
  string test = "workload";
  int seed = 1;
  int capture_reads = -1;
  real hclk_period = 2.0;
  real watchdog_ns = 0.0;

  // Top ports
  logic [2*POSITIONS-1:0] dec_data;
  logic dec_valid;
  logic fec_clk;
  logic tx_clk = 1'b0;
  logic [2*POSITIONS-1:0] tx_in_data = '0;
  logic tx_in_valid = 1'b0;
  logic [2*POSITIONS-1:0] tx_out_data;
  logic tx_out_valid;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  veq_top dut (
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .fec_clk       (fec_clk),
    .tx_clk        (tx_clk),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .tx_out_data   (tx_out_data),
    .tx_out_valid  (tx_out_valid),
    .tx_rst_n      (tx_rst_n),
    .rx_rst_n      (rx_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  veq_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Progress and verdict
  int decisions_checked = 0;
  int vector_blocks_checked = 0;
  int directed_checked = 0;
  int blocks_skipped = 0;
  int capture_fields_checked = 0;
  int masters_checked = 0;
  int registers_checked = 0;
  int error_cases = 0;
  int tx_checked = 0;
  int reset_cases = 0;

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    note($sformatf("decisions checked %0d blocks (%0d against the model's vectors), %0d skipped around changes",
                   decisions_checked, vector_blocks_checked, blocks_skipped));
    note($sformatf("capture fields %0d, masters %0d, register reads %0d, error responses %0d, reset cases %0d, tx cycles %0d",
                   capture_fields_checked, masters_checked, registers_checked, error_cases, reset_cases, tx_checked));
    window_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "test %s failed", test);
    end
  endtask

  // Clocks, started once the seed has given their phases
  real tx_phase = 0.0;
  real hclk_phase = 0.0;
  bit phases_drawn = 1'b0;

  initial begin
    wait (phases_drawn);
    #(tx_phase);
    forever #(adc_period_ns / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    wait (phases_drawn);
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Reference register state
  trim_t trim;
  master_t master;
  live_t live;
  int pass_count_model = 0;

  // Change windows: blocks from the settle index on are unaffected
  int trim_changes = 0;
  int live_changes = 0;
  int trim_settle = 4;
  int live_settle = 4;

  function automatic int later(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic void begin_trim_change();
    trim_changes++;
  endfunction

  function automatic void end_trim_change();
    trim_changes--;
    trim_settle = later(trim_settle, adc_count + SETTLE_MARGIN);
  endfunction

  function automatic void begin_live_change();
    live_changes++;
  endfunction

  function automatic void end_live_change();
    live_changes--;
    live_settle = later(live_settle, adc_count + SETTLE_MARGIN);
  endfunction

  // Receive reset bookkeeping
  bit rx_reset_active = 1'b1;
  int rx_assert_edge = 0;
  int rx_release_block = 1 << 30;
  bit rx_valid_seen = 1'b0;
  int valid_offset = -100;

  function automatic void reset_model();
    trim = reset_trim();
    master = reset_master();
    live = derive(master);
    pass_count_model = 0;
  endfunction

  task automatic rx_reset_assert();
    rx_rst_n = 1'b0;
    rx_reset_active = 1'b1;
    rx_assert_edge = adc_count;
    rx_valid_seen = 1'b0;
    reset_model();
    trim_settle = later(trim_settle, adc_count + 4);
    live_settle = later(live_settle, adc_count + 4);
  endtask

  task automatic rx_reset_release();
    rx_rst_n = 1'b1;
    rx_reset_active = 1'b0;
    rx_release_block = adc_count;
    reset_cases++;
  endtask

  task automatic rx_reset_pulse(real length);
    rx_reset_assert();
    #(length);
    rx_reset_release();
  endtask

  // Decision scoreboard, sampled mid-cycle at the falling edge of fec_clk
  int latency = -1;
  int latency_hits [32];
  int latency_tries = 0;
  logic [13:0] rows [ROW_DEPTH][POSITIONS];
  int row_block [ROW_DEPTH];
  bit row_full [ROW_DEPTH];
  logic [2*POSITIONS-1:0] vector_decisions [CAPTURE_WORDS];
  bit check_vectors = 1'b0;
  real fec_rise = 0.0;
  int window_start = -1;
  int window_valid = 0;
  int window_cycles = 0;
  bit measure_rate = 1'b0;

  initial begin
    for (int i = 0; i < ROW_DEPTH; i++) begin
      row_block[i] = -1;
      row_full[i] = 1'b0;
    end
    for (int i = 0; i < 32; i++)
      latency_hits[i] = 0;
  end

  always @(posedge fec_clk) fec_rise = $realtime;

  function automatic bit in_log(int b);
    return b >= 1 && adc_count - b < LOG_DEPTH - 16;
  endfunction

  function automatic bit trim_known(int b);
    return trim_changes == 0 && b >= trim_settle && !rx_reset_active;
  endfunction

  function automatic bit live_known(int b);
    return live_changes == 0 && b >= live_settle && trim_known(b) && trim_known(b - 1);
  endfunction

  function automatic result_t reference(int b);
    int previous [POSITIONS];
    int current [POSITIONS];
    trim_block(block_log[(b - 1) % LOG_DEPTH], trim, previous);
    trim_block(block_log[b % LOG_DEPTH], trim, current);
    return equalize(previous, current, live);
  endfunction

  function automatic string decision_detail(int b, result_t result, logic [2*POSITIONS-1:0] seen);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int n = 0; n < POSITIONS && shown < 4; n++) begin
      if (seen[2*n +: 2] !== result.decisions[2*n +: 2]) begin
        text = {text, $sformatf(" [pos %0d: got %b expected %b, A %0d x %0d]", n, seen[2*n +: 2],
                                result.decisions[2*n +: 2], result.sum[n], result.sample[n])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void find_latency(int edge_index);
    result_t result;
    int matched;
    int found;
    latency_tries++;
    matched = 0;
    found = -1;
    for (int l = 6; l < 32; l++) begin
      int b;
      b = edge_index - l;
      if (in_log(b) && live_known(b)) begin
        result = reference(b);
        if (dec_data === result.decisions) begin
          latency_hits[l]++;
          matched++;
          found = l;
        end else begin
          latency_hits[l] = 0;
        end
      end
    end
    if (matched == 1 && latency_hits[found] >= 6) begin
      latency = found;
      note($sformatf("dec_data follows the ADC launch edge by %0d rx_clk cycles", latency));
      if (latency != SPEC_LATENCY)
        fail($sformatf("latency from the ADC launch edge to dec_data is %0d cycles, expected %0d", latency, SPEC_LATENCY));
    end
    if (latency < 0 && latency_tries == 400) begin
      result = reference(edge_index - SPEC_LATENCY);
      fail($sformatf("no alignment of dec_data with the reference at 6 to 31 cycles; at %0d cycles block %0d:%s",
                     SPEC_LATENCY, edge_index - SPEC_LATENCY,
                     decision_detail(edge_index - SPEC_LATENCY, result, dec_data)));
    end
  endfunction

  // Name the first directed blocks that a change window hides
  int directed_skipped = 0;

  function automatic void skip_directed(int b, string why);
    if (block_tag[b % LOG_DEPTH] != -2)
      return;
    directed_skipped++;
    if (directed_skipped <= 4)
      note($sformatf("directed block %0d not compared: inside %s (trim settles at %0d, live at %0d)",
                     b, why, trim_settle, live_settle));
  endfunction

  function automatic void observe_decisions();
    int edge_index;
    int b;
    int lag;
    result_t result;
    edge_index = adc_count - 1;
    lag = latency >= 0 ? latency : SPEC_LATENCY;
    b = edge_index - lag;
    if (edge_index < 2)
      return;
    poll_model();
    judge_deferred();

    // Forwarded clock in phase with the ADC launch edge
    if (fec_rise - block_time[edge_index % LOG_DEPTH] > 0.002 || block_time[edge_index % LOG_DEPTH] - fec_rise > 0.002)
      fail($sformatf("fec_clk rose at %0.3f ns, the ADC launch edge at %0.3f ns", fec_rise, block_time[edge_index % LOG_DEPTH]));

    // Valid during and after a receive reset. The reset reaches dec_valid through
    // the two-stage synchronizer and the gather register, so 4 edges are allowed,
    // and the first valid block may be any from one before the release to four after.
    if (edge_index >= rx_assert_edge + 4 && (rx_reset_active || b < rx_release_block - 1)) begin
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid is %b for block %0d, which entered before the rx reset release (block %0d)",
                       dec_valid, b, rx_release_block));
    end else if (!rx_reset_active && b >= rx_release_block + 5) begin
      if (dec_valid !== 1'b1)
        fail($sformatf("dec_valid is %b for block %0d, %0d blocks after the rx reset release", dec_valid, b, b - rx_release_block));
    end
    if (!rx_reset_active && dec_valid === 1'b1 && !rx_valid_seen) begin
      rx_valid_seen = 1'b1;
      if (latency >= 0 && b - rx_release_block != valid_offset) begin
        valid_offset = b - rx_release_block;
        note($sformatf("dec_valid rises with the block launched %0d cycles after the rx reset release", valid_offset));
      end
    end

    // Throughput window
    if (measure_rate) begin
      window_cycles++;
      window_valid += dec_valid === 1'b1;
    end

    if (dec_valid !== 1'b1 || rx_reset_active)
      return;
    if (latency < 0) begin
      find_latency(edge_index);
      return;
    end
    if (!in_log(b))
      return;
    if (!trim_known(b)) begin
      defer_decisions(b, dec_data);
      return;
    end

    result = reference(b);
    row_block[b % ROW_DEPTH] = b;
    row_full[b % ROW_DEPTH] = live_known(b);
    for (int m = 0; m < POSITIONS; m++)
      rows[b % ROW_DEPTH][m] = capture_field(result, m);
    if (!live_known(b)) begin
      defer_decisions(b, dec_data);
      return;
    end

    decisions_checked++;
    directed_checked += block_tag[b % LOG_DEPTH] == -2;
    if (dec_data !== result.decisions)
      fail($sformatf("dec_data mismatch for block %0d (edge %0d):%s", b, edge_index, decision_detail(b, result, dec_data)));

    // The model's expected decisions for a continuous cyclic stream
    if (check_vectors && block_tag[b % LOG_DEPTH] >= 0
        && block_tag[(b - 1) % LOG_DEPTH] == (block_tag[b % LOG_DEPTH] + vector_count - 1) % vector_count) begin
      vector_blocks_checked++;
      if (dec_data !== vector_decisions[block_tag[b % LOG_DEPTH]])
        fail($sformatf("dec_data differs from the model's decisions.hex line %0d for block %0d: got %h expected %h",
                       block_tag[b % LOG_DEPTH], b, dec_data, vector_decisions[block_tag[b % LOG_DEPTH]]));
      if (result.decisions !== vector_decisions[block_tag[b % LOG_DEPTH]])
        fail($sformatf("the bench's reference differs from the model's decisions.hex line %0d", block_tag[b % LOG_DEPTH]));
    end
  endfunction

  always @(negedge fec_clk) observe_decisions();

  // Transmit feedthrough: drive and sample at the falling edge of tx_clk
  int tx_edge = 0;
  logic [2*POSITIONS:0] tx_sent [TX_DEPTH];
  int tx_fall = -1;
  int tx_rise = -1;
  int tx_latency = -1;
  int tx_hits [8];
  bit tx_traffic = 1'b1;
  int tx_valid_percent = 75;

  initial begin
    for (int i = 0; i < TX_DEPTH; i++)
      tx_sent[i] = '0;
    for (int i = 0; i < 8; i++)
      tx_hits[i] = 0;
  end

  always @(posedge tx_clk) tx_edge++;

  // Reset state at a tx_clk edge: 0 none, 1 uncertain, 2 in reset
  function automatic int tx_reset_at(int e);
    if (tx_fall < 0)
      return 0;
    if (tx_rise < tx_fall)
      return e >= tx_fall + 3 ? 2 : e == tx_fall + 2 ? 1 : 0;
    if (e >= tx_fall + 3 && e <= tx_rise + 1)
      return 2;
    if (e == tx_fall + 2 || e == tx_rise + 2)
      return 1;
    return 0;
  endfunction

  function automatic void observe_tx();
    int k;
    int state;
    logic [2*POSITIONS:0] expected;
    logic [2*POSITIONS:0] word;
    k = tx_edge;

    // Input for the next edge
    for (int i = 0; i < 2 * POSITIONS; i += 32)
      word[i +: 32] = random_word();
    word[2*POSITIONS] = tx_traffic && random_range(0, 99) < tx_valid_percent;
    tx_in_valid = word[2*POSITIONS];
    tx_in_data = word[2*POSITIONS-1:0];
    tx_sent[(k + 1) % TX_DEPTH] = word;
    if (k < 8)
      return;

    // Measure the feedthrough once on data
    if (tx_latency < 0) begin
      int matched;
      int found;
      matched = 0;
      found = -1;
      for (int d = 1; d < 8; d++) begin
        if (tx_out_data === tx_sent[(k + 1 - d) % TX_DEPTH][2*POSITIONS-1:0]) begin
          tx_hits[d]++;
          matched++;
          found = d;
        end else begin
          tx_hits[d] = 0;
        end
      end
      if (matched == 1 && tx_hits[found] >= 8) begin
        tx_latency = found;
        note($sformatf("tx_out follows tx_in by %0d tx_clk cycles", tx_latency));
        if (tx_latency != SPEC_FEEDTHROUGH)
          fail($sformatf("transmit feedthrough is %0d cycles, expected %0d", tx_latency, SPEC_FEEDTHROUGH));
      end
      if (k == 400 && tx_latency < 0)
        fail("tx_out_data never follows tx_in_data at a fixed delay of 1 to 7 cycles");
      return;
    end

    // Registers sample at edges k-2, k-1 and k for the value seen at edge k+1
    state = 0;
    for (int e = k - SPEC_FEEDTHROUGH + 1; e <= k; e++)
      state = later(state, tx_reset_at(e));
    expected = tx_sent[(k + 1 - tx_latency) % TX_DEPTH];
    if (state == 1)
      return;
    tx_checked++;
    if (state == 2) begin
      if (tx_out_valid !== 1'b0)
        fail($sformatf("tx_out_valid is %b during the tx reset (edge %0d)", tx_out_valid, k));
    end else begin
      if (tx_out_valid !== expected[2*POSITIONS])
        fail($sformatf("tx_out_valid is %b at edge %0d, expected %b", tx_out_valid, k + 1, expected[2*POSITIONS]));
      if (expected[2*POSITIONS] && tx_out_data !== expected[2*POSITIONS-1:0])
        fail($sformatf("tx_out_data mismatch at edge %0d: got %h expected %h", k + 1, tx_out_data, expected[2*POSITIONS-1:0]));
    end
  endfunction

  always @(negedge tx_clk) observe_tx();

  task automatic tx_reset_pulse(real length);
    tx_rst_n = 1'b0;
    tx_fall = tx_edge + 1;
    #(length);
    tx_rst_n = 1'b1;
    tx_rise = tx_edge + 1;
    reset_cases++;
  endtask

  // AHB reset, synchronous, held for a number of hclk edges
  task automatic ahb_reset_cycles(int cycles);
    @(posedge hclk);
    #(u_ahb.drive_delay);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(u_ahb.drive_delay);
    ahb_hresetn = 1'b1;
    reset_cases++;
  endtask

  // Register map
  typedef enum int {REG_NONE, REG_ID, REG_CTRL, REG_STATUS, REG_MU, REG_THRESHOLD, REG_LEVEL, REG_PASS_COUNT,
                    REG_OFFSET, REG_GAIN, REG_TAP, REG_PAIR, REG_CAPTURE} register_t;

  function automatic register_t decode(logic [31:0] address, output int index, output int entry);
    logic [15:0] a;
    a = address[15:0];
    index = 0;
    entry = 0;
    if (a[1:0] != 0)
      return REG_NONE;
    if (a == ADDR_ID) return REG_ID;
    if (a == ADDR_CTRL) return REG_CTRL;
    if (a == ADDR_STATUS) return REG_STATUS;
    if (a == ADDR_MU) return REG_MU;
    if (a == ADDR_PASS_COUNT) return REG_PASS_COUNT;
    if (a >= ADDR_THRESHOLD && a < ADDR_THRESHOLD + 12) begin
      index = (a - ADDR_THRESHOLD) / 4;
      return REG_THRESHOLD;
    end
    if (a >= ADDR_LEVEL && a < ADDR_LEVEL + 16) begin
      index = (a - ADDR_LEVEL) / 4;
      return REG_LEVEL;
    end
    if (a >= ADDR_OFFSET && a < ADDR_OFFSET + 4 * POSITIONS) begin
      index = (a - ADDR_OFFSET) / 4;
      return REG_OFFSET;
    end
    if (a >= ADDR_GAIN && a < ADDR_GAIN + 4 * POSITIONS) begin
      index = (a - ADDR_GAIN) / 4;
      return REG_GAIN;
    end
    if (a >= ADDR_TAP && a < ADDR_TAP + 4 * TAPS) begin
      index = (a - ADDR_TAP) / 4;
      return REG_TAP;
    end
    if (a >= ADDR_PAIR && a < ADDR_PAIR + 64 * PAIRS) begin
      index = (a - ADDR_PAIR) / 64;
      entry = ((a - ADDR_PAIR) % 64) / 4;
      return REG_PAIR;
    end
    if (a >= ADDR_CAPTURE && a < ADDR_CAPTURE + 4 * CAPTURE_POSITIONS) begin
      index = (a - ADDR_CAPTURE) / 4;
      return REG_CAPTURE;
    end
    return REG_NONE;
  endfunction

  function automatic logic [31:0] threshold_address(int t);
    return 32'(ADDR_THRESHOLD) + 4 * t;
  endfunction

  function automatic logic [31:0] level_address(int l);
    return 32'(ADDR_LEVEL) + 4 * l;
  endfunction

  function automatic logic [31:0] offset_address(int k);
    return 32'(ADDR_OFFSET) + 4 * k;
  endfunction

  function automatic logic [31:0] gain_address(int k);
    return 32'(ADDR_GAIN) + 4 * k;
  endfunction

  function automatic logic [31:0] tap_address(int k);
    return 32'(ADDR_TAP) + 4 * k;
  endfunction

  function automatic logic [31:0] pair_address(int p, int a);
    return 32'(ADDR_PAIR) + 64 * p + 4 * a;
  endfunction

  function automatic logic [31:0] capture_address(int i);
    return 32'(ADDR_CAPTURE) + 4 * i;
  endfunction

  // What a read returns; known is 0 where the value moves on its own
  function automatic logic [31:0] expected_read(logic [31:0] address, output bit known);
    int index;
    int entry;
    known = 1'b1;
    case (decode(address, index, entry))
      REG_ID: return ID_VALUE;
      REG_CTRL: return 32'h0;
      REG_MU: return {20'h0, 4'(master.mu_pair), 4'h0, 4'(master.mu_lin)};
      REG_THRESHOLD: return master.threshold[index];
      REG_LEVEL: return master.level[index];
      REG_PASS_COUNT: return pass_count_model;
      REG_OFFSET: return trim.offset[index];
      REG_GAIN: return trim.gain[index];
      REG_TAP: return master.tap[index];
      REG_PAIR: return master.pair[index][entry];
      default: begin
        known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  // Model a write that ended with OKAY
  function automatic void apply_write(logic [31:0] address, logic [31:0] data);
    int index;
    int entry;
    case (decode(address, index, entry))
      REG_MU: begin
        master.mu_lin = data[3:0];
        master.mu_pair = data[11:8];
      end
      REG_THRESHOLD: begin
        master.threshold[index] = sign_extend(data, 20);
        live.threshold[index] = master.threshold[index];
      end
      REG_LEVEL: begin
        master.level[index] = sign_extend(data, 20);
        live.level[index] = master.level[index];
      end
      REG_OFFSET: trim.offset[index] = sign_extend(data, 6);
      REG_GAIN: trim.gain[index] = data[7:0];
      REG_TAP: master.tap[index] = sign_extend(data, 24);
      REG_PAIR: master.pair[index][entry] = sign_extend(data, 24);
      REG_CTRL: request_load(data[LOAD]);
      default: ;
    endcase
  endfunction

  function automatic int change_kind(logic [31:0] address);
    int index;
    int entry;
    case (decode(address, index, entry))
      REG_OFFSET, REG_GAIN: return 1;
      REG_THRESHOLD, REG_LEVEL: return 2;
      default: return 0;
    endcase
  endfunction

  // Register access wrappers
  task automatic access(input logic [31:0] address, input logic write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int kind;
    kind = write ? change_kind(address) : 0;
    if (kind == 1) begin_trim_change();
    if (kind == 2) begin_live_change();
    u_ahb.access(address, write, wdata, rdata, error);
    if (write && !error)
      apply_write(address, wdata);
    if (kind == 1) end_trim_change();
    if (kind == 2) end_live_change();
  endtask

  task automatic reg_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    access(address, 1'b1, data, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%08h ended with ERROR", data, address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    logic error;
    access(address, 1'b0, 32'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%08h ended with ERROR", address));
  endtask

  task automatic reg_check(logic [31:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    reg_read(address, data);
    expected = expected_read(address, known);
    registers_checked++;
    if (known && data !== expected)
      fail($sformatf("read of 0x%08h returned 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic expect_error(input logic [31:0] address, input logic write, input logic [31:0] wdata, input string why);
    logic [31:0] rdata;
    logic error;
    u_ahb.access(address, write, wdata, rdata, error);
    error_cases++;
    if (!error)
      fail($sformatf("%s to 0x%08h ended with OKAY, expected ERROR (%s)", write ? "write" : "read", address, why));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:7] !== 0)
      fail($sformatf("STATUS 0x%08h has bits set above LOAD_PENDING", status));
  endtask

  // Wait until the mask bits of STATUS read as zero
  task automatic wait_status_clear(logic [31:0] mask, int tries, string what);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_status(status);
      if ((status & mask) == 0)
        return;
    end
    fail($sformatf("%s: STATUS still 0x%08h after %0d reads", what, status, tries));
  endtask

  // Wait for the rx half of the crossing and the bank clearing after an rx reset
  task automatic wait_ready(string what);
    logic [31:0] data;
    logic error;
    int tries;
    tries = 0;
    do begin
      u_ahb.access(ADDR_ID, 1'b0, 32'h0, data, error);
      tries++;
    end while (error && tries < 200);
    if (error)
      fail($sformatf("%s: the registers never answered OKAY", what));
    else if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", what, data, ID_VALUE));
    wait_status_clear(32'h7F, 200, what);
  endtask

  task automatic start_up();
    note("resets asserted");
    repeat (5) @(posedge hclk);
    #(0.37);
    rx_reset_release();
    #(0.61);
    tx_rst_n = 1'b1;
    tx_rise = tx_edge + 1;
    @(posedge hclk);
    #(u_ahb.drive_delay);
    ahb_hresetn = 1'b1;
    wait_ready("start-up");
    note("out of reset");
  endtask

  // Load, pass and capture
  task automatic load();
    begin_live_change();
    reg_write(ADDR_CTRL, 32'h1 << LOAD);
    wait_status_clear(32'h1 << LOAD_BUSY | 32'h1 << LOAD_PENDING, 400, "load");
    live = derive(master);
    end_live_change();
  endtask

  int capture_request = 0;

  task automatic capture();
    capture_request = adc_count;
    reg_write(ADDR_CTRL, 32'h1 << CAP_START);
    wait_status_clear(32'h1 << CAPTURE_BUSY | 32'h1 << CAP_PENDING, 400, "capture");
  endtask

  // Pass with PASS_COUNT sampled throughout; leaves the live window open
  real pass_rate = 0.0;
  bit pass_checks_done = 1'b0;
  bit waiting_capture = 1'b0;
  int pass_running_block = 0;

  task automatic pass_run(input bit write_start, input bit checks_inside);
    logic [31:0] count;
    logic [31:0] status;
    bit started;
    bit near_end;
    real first_time;
    real last_time;
    int first_count;
    int last_count;
    int reads;
    real begun;
    int block_at_start;
    started = 1'b0;
    near_end = 1'b0;
    first_count = -1;
    last_count = -1;
    first_time = 0.0;
    last_time = 0.0;
    reads = 0;
    if (write_start)
      reg_write(ADDR_CTRL, 32'h1 << PASS_START);
    note("pass started");
    forever begin
      begun = $realtime;
      block_at_start = adc_count;
      reg_read(ADDR_PASS_COUNT, count);
      reads++;
      if (count > CAPTURE_POSITIONS)
        fail($sformatf("PASS_COUNT reads %0d, above %0d", count, CAPTURE_POSITIONS));
      if (count < 4000)
        started = 1'b1;
      if (started && count > 0 && count < CAPTURE_POSITIONS) begin
        if (first_count < 0) begin
          first_count = count;
          first_time = (begun + $realtime) / 2.0;
        end
        last_count = count;
        last_time = (begun + $realtime) / 2.0;
        pass_running_block = block_at_start;
      end
      // The broadcast follows the last update, so with 608 positions still to read
      // the live values cannot change before the next few accesses end
      if (started && count >= 4000 && !near_end) begin
        near_end = 1'b1;
        begin_live_change();
      end
      if (checks_inside && started && count > 0 && count < 3000)
        during_pass_checks();
      if (reads % 16 == 0 || near_end) begin
        read_status(status);
        if (!status[PASS_BUSY] && !status[PASS_PENDING])
          break;
      end
      if (reads > 4000) begin
        fail("pass never ended");
        break;
      end
    end
    if (!near_end) begin
      fail("PASS_COUNT was never seen between 4000 and 4608 during the pass");
      begin_live_change();
    end
    if (last_count > first_count && first_count >= 0) begin
      pass_rate = (last_time - first_time) / adc_period_ns / (last_count - first_count);
      note($sformatf("pass read %0d positions in %0.1f rx_clk cycles, %0.4f cycles a position",
                     last_count - first_count, (last_time - first_time) / adc_period_ns, pass_rate));
    end else begin
      fail("PASS_COUNT was not sampled twice while the pass ran");
    end
  endtask

  task automatic pass_finish(master_t trained);
    master = trained;
    live = derive(master);
    pass_count_model = CAPTURE_POSITIONS;
    end_live_change();
    reg_check(ADDR_PASS_COUNT);
  endtask

  task automatic expect_refused(logic error, string what);
    error_cases++;
    if (!error)
      fail($sformatf("%s during a pass ended with OKAY", what));
  endtask

  // Accesses that a running pass must refuse
  task automatic during_pass_checks();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    if (pass_checks_done)
      return;
    pass_checks_done = 1'b1;
    note("table and capture accesses during the pass");
    u_ahb.access(tap_address(3), 1'b0, 32'h0, data, error);
    expect_refused(error, "TAP read");
    u_ahb.access(tap_address(3), 1'b1, 32'h0012_3456, data, error);
    expect_refused(error, "TAP write");
    u_ahb.access(pair_address(PAIRS - 1, 5), 1'b0, 32'h0, data, error);
    expect_refused(error, "PAIR read");
    u_ahb.access(pair_address(0, 15), 1'b1, 32'h0000_7777, data, error);
    expect_refused(error, "PAIR write");
    u_ahb.access(capture_address(100), 1'b0, 32'h0, data, error);
    expect_refused(error, "CAPTURE read");

    // Capture request waits for the pass
    reg_write(ADDR_CTRL, 32'h1 << CAP_START);
    read_status(status);
    if (!status[PASS_BUSY] || !status[CAP_PENDING] || status[CAPTURE_BUSY])
      fail($sformatf("capture request during a pass: STATUS 0x%08h, expected PASS_BUSY and CAP_PENDING without CAPTURE_BUSY", status));
    waiting_capture = 1'b1;
  endtask

  // Capture read-back against the scoreboard's rows
  logic [13:0] capture_fields [CAPTURE_POSITIONS];
  bit capture_read [CAPTURE_POSITIONS];
  logic [13:0] capture_expected [CAPTURE_POSITIONS];
  bit capture_expected_full [CAPTURE_POSITIONS];
  bit capture_expected_known [CAPTURE_POSITIONS];
  int capture_start = -1;

  task automatic read_capture_field(int i);
    logic [31:0] data;
    reg_read(capture_address(i), data);
    capture_fields[i] = data[13:0];
    capture_read[i] = 1'b1;
  endtask

  // Rows of the blocks that a capture can hold, copied when it completes
  localparam int SNAPSHOT_BLOCKS = 1024;
  logic [13:0] snapshot [SNAPSHOT_BLOCKS][POSITIONS];
  bit snapshot_known [SNAPSHOT_BLOCKS];
  bit snapshot_full [SNAPSHOT_BLOCKS];
  int snapshot_first = 0;

  function automatic void take_snapshot(int first);
    int b;
    snapshot_first = first;
    for (int j = 0; j < SNAPSHOT_BLOCKS; j++) begin
      b = first + j;
      snapshot_known[j] = b >= 1 && row_block[b % ROW_DEPTH] == b;
      snapshot_full[j] = snapshot_known[j] && row_full[b % ROW_DEPTH];
      for (int m = 0; m < POSITIONS; m++)
        snapshot[j][m] = rows[b % ROW_DEPTH][m];
    end
  endfunction

  // Count read sample fields that agree with the rows from block b0 on, or -1 at the first that differs
  function automatic int row_match(int b0);
    int agreed;
    int j;
    agreed = 0;
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      if (capture_read[i]) begin
        j = b0 - snapshot_first + i / POSITIONS;
        if (j >= 0 && j < SNAPSHOT_BLOCKS && snapshot_known[j]) begin
          if (snapshot[j][i % POSITIONS][13:8] !== capture_fields[i][13:8])
            return -1;
          agreed++;
        end
      end
    end
    return agreed;
  endfunction

  // Find the block of word 0 from the sample fields of the words read so far
  task automatic align_capture(int low, int high, string what);
    int best;
    int best_agreed;
    int j;
    best = -1;
    best_agreed = 0;
    for (int b0 = low; b0 <= high; b0++) begin
      int agreed;
      agreed = row_match(b0);
      if (agreed > best_agreed) begin
        best = b0;
        best_agreed = agreed;
      end
    end
    capture_start = best_agreed >= POSITIONS ? best : -1;
    if (capture_start < 0) begin
      string seen;
      seen = "";
      for (int m = 0; m < 6; m++)
        seen = {seen, $sformatf(" %0d", sign_extend(32'(capture_fields[m][13:8]), 6))};
      fail($sformatf("%s: no run of 64 blocks from %0d to %0d agrees with the capture's samples; word 0 starts with%s",
                     what, low, high, seen));
      for (int b = low; b <= high; b += 8) begin
        seen = "";
        for (int m = 0; m < 6; m++)
          seen = {seen, $sformatf(" %0d", sign_extend(32'(snapshot[b - snapshot_first][m][13:8]), 6))};
        note($sformatf("  block %0d starts with%s", b, seen));
      end
      return;
    end
    note($sformatf("%s: word 0 holds block %0d, %0d blocks after the request", what, capture_start, capture_start - capture_request));
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      j = capture_start - snapshot_first + i / POSITIONS;
      capture_expected_known[i] = snapshot_known[j];
      capture_expected_full[i] = snapshot_full[j];
      capture_expected[i] = snapshot[j][i % POSITIONS];
    end
  endtask

  function automatic void compare_capture_field(int i);
    if (!capture_read[i] || !capture_expected_known[i])
      return;
    capture_fields_checked++;
    if (capture_expected_full[i] ? capture_fields[i] !== capture_expected[i]
                                 : capture_fields[i][13:8] !== capture_expected[i][13:8])
      fail($sformatf("CAPTURE[%0d] (block %0d position %0d) reads x %0d dec %b e %0d, expected x %0d dec %b e %0d%s",
                     i, capture_start + i / POSITIONS, i % POSITIONS,
                     sign_extend(32'(capture_fields[i][13:8]), 6), capture_fields[i][7:6], sign_extend(32'(capture_fields[i][5:0]), 6),
                     sign_extend(32'(capture_expected[i][13:8]), 6), capture_expected[i][7:6], sign_extend(32'(capture_expected[i][5:0]), 6),
                     capture_expected_full[i] ? "" : " (sample only)"));
  endfunction

  // Read the capture: all of it, or word 0, word 63 and a random share with every field the rows cannot give,
  // or with no reads asked for, words 0 and 63 alone
  task automatic read_capture(int reads, int low, int high, string what);
    if (high - low > SNAPSHOT_BLOCKS - CAPTURE_WORDS)
      high = low + SNAPSHOT_BLOCKS - CAPTURE_WORDS;
    take_snapshot(low);
    for (int i = 0; i < CAPTURE_POSITIONS; i++)
      capture_read[i] = 1'b0;
    for (int m = 0; m < POSITIONS; m++) begin
      read_capture_field(m);
      read_capture_field(CAPTURE_POSITIONS - POSITIONS + m);
    end
    align_capture(low, high, what);
    if (capture_start < 0)
      return;
    if (reads < 0 || reads >= CAPTURE_POSITIONS) begin
      for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
        if (!capture_read[i])
          read_capture_field(i);
        if (i % 1152 == 1151)
          note($sformatf("%s: read %0d capture fields", what, i + 1));
      end
    end else if (reads > 0) begin
      for (int i = 0; i < reads; i++)
        read_capture_field(random_range(0, CAPTURE_POSITIONS - 1));
      for (int i = 0; i < CAPTURE_POSITIONS; i++)
        if (!capture_read[i] && !capture_expected_full[i])
          read_capture_field(i);
    end
    for (int i = 0; i < CAPTURE_POSITIONS; i++)
      compare_capture_field(i);
  endtask

  // The pass reference from the capture as read, with checked rows where a field was not read
  function automatic master_t reference_pass(master_t start);
    int sample [CAPTURE_POSITIONS];
    int error [CAPTURE_POSITIONS];
    logic [13:0] field;
    for (int i = 0; i < CAPTURE_POSITIONS; i++) begin
      field = capture_read[i] ? capture_fields[i] : capture_expected[i];
      sample[i] = sign_extend(32'(field[13:8]), 6);
      error[i] = sign_extend(32'(field[5:0]), 6);
    end
    return lms_pass(start, sample, error);
  endfunction

  task automatic check_masters(string what);
    logic [31:0] data;
    for (int k = 0; k < TAPS; k++) begin
      reg_read(tap_address(k), data);
      masters_checked++;
      if (data !== master.tap[k])
        fail($sformatf("%s: TAP[%0d] reads 0x%08h (%0d), expected 0x%08h (%0d)", what, k, data, $signed(data),
                       master.tap[k], master.tap[k]));
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < ENTRIES; a++) begin
        reg_read(pair_address(p, a), data);
        masters_checked++;
        if (data !== master.pair[p][a])
          fail($sformatf("%s: PAIR[%0d][%0d] reads 0x%08h (%0d), expected 0x%08h (%0d)", what, p, a, data, $signed(data),
                         master.pair[p][a], master.pair[p][a]));
      end
    end
    note($sformatf("%s: %0d taps and %0d pair entries read back", what, TAPS, PAIRS * ENTRIES));
  endtask

  // Random register contents
  task automatic program_trim(int offset_span, int gain_low, int gain_high);
    for (int k = 0; k < POSITIONS; k++) begin
      reg_write(offset_address(k), {random_word()} & ~32'h3F | 32'(random_range(-offset_span, offset_span)) & 32'h3F);
      reg_write(gain_address(k), {random_word()} & ~32'hFF | 32'(random_range(gain_low, gain_high)));
    end
  endtask

  task automatic program_masters(int main_low, int main_high, int tap_span, int pair_span);
    reg_write(tap_address(0), 32'(random_range(main_low << 14, main_high << 14)));
    for (int k = 1; k < TAPS; k++)
      reg_write(tap_address(k), 32'(random_range(-(tap_span << 14), tap_span << 14)));
    for (int p = 0; p < PAIRS; p++)
      for (int a = 0; a < ENTRIES; a++)
        reg_write(pair_address(p, a), 32'(random_range(-(pair_span << 14), pair_span << 14)));
  endtask

  task automatic program_slicer(int spread);
    for (int t = 0; t < 3; t++)
      reg_write(threshold_address(t), 32'(RESET_THRESHOLD[t] + random_range(-spread, spread)));
    for (int l = 0; l < 4; l++)
      reg_write(level_address(l), 32'(RESET_LEVEL[l] + random_range(-spread, spread)));
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = adc_count + count;
    while (adc_count < target)
      @(posedge hclk);
  endtask

  // Tests
  `include "veq_tb_tests.svh"
  `include "veq_tb_resets.svh"
  `include "veq_tb_lms.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("capture_reads=%d", capture_reads));
    void'($value$plusargs("plant=%s", plant));
    seed_random(seed);
    tx_phase = 0.05 + 0.5 * adc_period_ns * (random_range(1, 99) / 100.0);
    hclk_phase = 0.05 + hclk_period * (random_range(1, 99) / 100.0);
    phases_drawn = 1'b1;
    reset_model();
    rx_reset_active = 1'b1;
    rx_assert_edge = 0;
    tx_fall = 1;
    note($sformatf("test %s, seed %0d, rx_clk and tx_clk %0.4f ns, hclk %0.1f ns, SPAN %0d",
                   test, seed, adc_period_ns, hclk_period, SPAN));
    case (test)
      "workload": run_workload();
      "vectors": run_vectors();
      "ahb": run_ahb();
      "lms": run_lms();
      "resets": run_resets();
      "tx": run_tx();
      "control": run_control();
      "capture": run_capture();
      "reset_edges": run_reset_edges();
      "lms_streams": run_lms_streams();
      "lms_banks": run_lms_banks();
      "lms_directed": run_lms_directed();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    real limit;
    limit = 400000.0;
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
      limit = watchdog_ns;
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit));
    finish_run();
  end

  // Stop early once the errors have said enough
  always @(posedge hclk)
    if (errors > 200)
      finish_run();

endmodule
