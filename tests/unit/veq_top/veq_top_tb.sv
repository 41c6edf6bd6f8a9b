// Top-level unit testbench
`timescale 1ns / 1ps

module veq_top_tb;
  import veq_pkg::*;

  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h01};
  localparam logic [31:0] OFFSET_BASE = 32'h0100;
  localparam logic [31:0] GAIN_BASE = 32'h0300;
  localparam logic [31:0] MU_ADDRESS = 32'h000c;
  localparam logic [31:0] SLOW_ADDRESS = 32'h0010;
  localparam int HISTORY = 32;

  // Ports
  logic [2*POSITIONS-1:0] dec_data;
  logic                   dec_valid;
  logic                   fec_clk;
  logic                   tx_clk = 1'b0;
  logic [2*POSITIONS-1:0] tx_in_data = '0;
  logic                   tx_in_valid = 1'b0;
  logic [2*POSITIONS-1:0] tx_out_data;
  logic                   tx_out_valid;
  logic                   tx_rst_n = 1'b0;
  logic                   rx_rst_n = 1'b0;
  logic                   hclk = 1'b0;
  logic                   ahb_hresetn = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [31:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = 4'b0011;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic                   scan_clk = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [CHAINS-1:0]      scan_in = '0;
  logic [CHAINS-1:0]      scan_out;

  assign ahb_hready = ahb_hreadyout;

  veq_top dut (.*);

  // Clocks: tx_clk and hclk run apart from the ADC's clock
  always #0.345 tx_clk = ~tx_clk;
  always #1.0 hclk = ~hclk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Trim model
  logic signed [OFFSET_WIDTH-1:0] offset_model [POSITIONS];
  logic        [GAIN_WIDTH-1:0]   gain_model [POSITIONS];

  function automatic logic [SAMPLE_WIDTH-1:0] trim(input logic [RAW_WIDTH-1:0] raw,
                                                   input logic signed [OFFSET_WIDTH-1:0] offset,
                                                   input logic [GAIN_WIDTH-1:0] gain);
    int difference;
    int product;
    int scaled;
    difference = int'(raw) - 64 - int'(offset);
    product = difference * int'(gain);
    scaled = (product + 128) >>> 8;
    if (scaled > 31) scaled = 31;
    if (scaled < -32) scaled = -32;
    return SAMPLE_WIDTH'(scaled);
  endfunction

  function automatic logic [1:0] decide(input logic [SAMPLE_WIDTH-1:0] sample);
    return {~sample[5], ~sample[5] ^ sample[4]};
  endfunction

  // Record every block at the capture edge, numbered by its launch edge
  logic                           rx_clk;
  logic [POSITIONS*RAW_WIDTH-1:0] raw_history [HISTORY];
  int                             rx_cycle = 0;
  bit                             check_samples = 1'b0;
  logic [SLICES-1:0][SLICE_POSITIONS*SAMPLE_WIDTH-1:0] seen_data;
  logic [SLICES-1:0][PREV_SAMPLES*SAMPLE_WIDTH-1:0]    seen_prev;
  logic [SLICES-1:0]                                   seen_valid;

  assign rx_clk = dut.rx_clk;
  assign seen_data[0] = dut.u_slice0.smp_data;
  assign seen_data[1] = dut.u_slice1.smp_data;
  assign seen_data[2] = dut.u_slice2.smp_data;
  assign seen_data[3] = dut.u_slice3.smp_data;
  assign seen_prev[0] = dut.u_slice0.smp_prev;
  assign seen_prev[1] = dut.u_slice1.smp_prev;
  assign seen_prev[2] = dut.u_slice2.smp_prev;
  assign seen_prev[3] = dut.u_slice3.smp_prev;
  assign seen_valid[0] = dut.u_slice0.smp_valid;
  assign seen_valid[1] = dut.u_slice1.smp_valid;
  assign seen_valid[2] = dut.u_slice2.smp_valid;
  assign seen_valid[3] = dut.u_slice3.smp_valid;

  always @(posedge rx_clk) begin
    rx_cycle <= rx_cycle + 1;
  end

  function automatic logic [SAMPLE_WIDTH-1:0] expected_sample(input int launch, input int position);
    logic [POSITIONS*RAW_WIDTH-1:0] block;
    block = raw_history[launch % HISTORY];
    return trim(block[position*RAW_WIDTH +: RAW_WIDTH], offset_model[position], gain_model[position]);
  endfunction

  // Compare the distribution (edge 5) and the decisions (edge 15) with the model
  always @(negedge rx_clk) begin
    raw_history[rx_cycle % HISTORY] = dut.u_adc.dout;
    if (check_samples && rx_cycle > 20) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < SLICE_POSITIONS; m++) begin
          if (seen_data[s][6*m +: 6] !== expected_sample(rx_cycle - 5, 18*s + m)) begin
            fail($sformatf("smp_data slice %0d position %0d: %h, expected %h", s, m,
                           seen_data[s][6*m +: 6], expected_sample(rx_cycle - 5, 18*s + m)));
          end
        end
        for (int i = 0; i < PREV_SAMPLES; i++) begin
          int position;
          int launch;
          position = 18*s - PREV_SAMPLES + i;
          launch = rx_cycle - 5;
          if (position < 0) begin
            position += POSITIONS;
            launch--;
          end
          if (seen_prev[s][6*i +: 6] !== expected_sample(launch, position)) begin
            fail($sformatf("smp_prev slice %0d sample %0d: %h, expected %h", s, i,
                           seen_prev[s][6*i +: 6], expected_sample(launch, position)));
          end
        end
      end
      if (seen_valid !== '1) begin
        fail("smp_valid low while the trim runs");
      end
      if (dec_valid !== 1'b1) begin
        fail("dec_valid low while the trim runs");
      end
      for (int n = 0; n < POSITIONS; n++) begin
        if (dec_data[2*n +: 2] !== decide(expected_sample(rx_cycle - 15, n))) begin
          fail($sformatf("dec_data position %0d: %b, expected %b", n, dec_data[2*n +: 2],
                         decide(expected_sample(rx_cycle - 15, n))));
        end
      end
      checks++;
    end
  end

  // AHB-Lite master; each transfer starts and ends at a falling edge of hclk
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int waits;
    bit first_error;
    waits = 0;
    first_error = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : $urandom;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        first_error = 1'b1;
      end
      @(negedge hclk);
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer to %h never ends", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (error && !first_error) begin
      fail($sformatf("ERROR to %h without its first cycle", address));
    end
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    ahb_transfer(1'b1, address, data, 3'b010, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h: response %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] read_data, output logic error);
    ahb_transfer(1'b0, address, '0, 3'b010, read_data, error);
  endtask

  task automatic ahb_check(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    ahb_read(address, read_data, error);
    if (error !== 1'b0 || read_data !== expected) begin
      fail($sformatf("read %h: %h error %b, expected %h", address, read_data, error, expected));
    end
  endtask

  // Transmit feedthrough: random traffic, checked three edges later
  localparam int TX_DEPTH = 8;
  logic [2*POSITIONS-1:0] tx_sent_data [TX_DEPTH];
  logic                   tx_sent_valid [TX_DEPTH];
  int                     tx_cycle = 0;
  int                     tx_release = 1 << 30;
  int                     tx_assert = -10;
  int                     tx_checks = 0;
  bit                     tx_run = 1'b0;

  always @(negedge tx_clk) begin
    if (tx_run && tx_cycle >= 3) begin
      logic expected_valid;
      expected_valid = tx_sent_valid[(tx_cycle - 3) % TX_DEPTH] && (tx_cycle - 3 >= tx_release + 2) && tx_rst_n;
      // The reset reaches the valid bits through its synchronizer, so skip the edges in between
      if (tx_out_valid !== expected_valid && !(tx_cycle >= tx_assert && tx_cycle <= tx_assert + 4)) begin
        fail($sformatf("tx_out_valid %b at cycle %0d, expected %b", tx_out_valid, tx_cycle, expected_valid));
      end
      if (tx_out_data !== tx_sent_data[(tx_cycle - 3) % TX_DEPTH]) begin
        fail($sformatf("tx_out_data at cycle %0d", tx_cycle));
      end
      tx_checks++;
    end
    for (int i = 0; i < 2*POSITIONS; i += 16) begin
      tx_in_data[i +: 16] = 16'($urandom);
    end
    tx_in_valid = 1'($urandom);
    tx_sent_data[tx_cycle % TX_DEPTH] = tx_in_data;
    tx_sent_valid[tx_cycle % TX_DEPTH] = tx_in_valid;
    tx_cycle++;
  end

  task automatic tx_reset(input int cycles);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    tx_release = 1 << 30;
    tx_assert = tx_cycle;
    repeat (cycles) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    tx_release = tx_cycle;
  endtask

  // Watch the request for the reset sweep
  realtime req_rise = 0;
  realtime rx_release = 0;

  always @(posedge dut.req) begin
    req_rise = $realtime;
  end

  // A local access is answered two rx_clk edges after its word is taken,
  // and the response holds while ack is high
  int          taken_cycle = -1;
  bit          forwarded = 1'b0;
  logic        ack_before = 1'b0;
  logic [31:0] held_data;
  logic        held_error;
  int          local_answers = 0;

  always @(negedge rx_clk) begin
    if (dut.cfg_req === 1'b1) begin
      forwarded = 1'b1;
    end
    if (dut.ack === 1'b1 && ack_before === 1'b0) begin
      held_data = dut.response_data;
      held_error = dut.response_error;
      if (!forwarded && taken_cycle >= 0) begin
        local_answers++;
        if (rx_cycle - taken_cycle != 2) begin
          fail($sformatf("local access answered %0d edges after its word was taken, expected 2",
                         rx_cycle - taken_cycle));
        end
      end
    end else if (dut.ack === 1'b1 && (dut.response_data !== held_data || dut.response_error !== held_error)) begin
      fail("response changed while ack was high");
    end
    ack_before = dut.ack;
    if (dut.u_register_rx.start === 1'b1) begin
      taken_cycle = rx_cycle + 1;
      forwarded = 1'b0;
    end
  end

  task automatic rx_reset(input realtime length);
    rx_rst_n = 1'b0;
    #(length);
    rx_rst_n = 1'b1;
    rx_release = $realtime;
  endtask

  // Tests
  logic [31:0] read_data;
  logic        error;
  int          dec_valid_delay;
  int          rx_sweep_errors = 0;

  initial begin
    $display("veq_top_tb: start");
    for (int k = 0; k < POSITIONS; k++) begin
      offset_model[k] = '0;
      gain_model[k] = 8'd128;
    end

    // Bring up rx and tx, then release the AHB reset with a transfer at the same edge
    #30;
    tx_run = 1'b1;
    tx_reset(4);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    rx_release = $realtime;
    dec_valid_delay = 0;
    while (dec_valid !== 1'b1 && dec_valid_delay < 40) begin
      @(negedge rx_clk);
      dec_valid_delay++;
    end
    $display("dec_valid rises %0d rx_clk edges after rx_rst_n", dec_valid_delay);
    // Two synchronizer edges, then the block launched at the next edge leaves 15 edges later
    if (dec_valid_delay != 17) begin
      fail($sformatf("dec_valid after %0d edges, expected 17", dec_valid_delay));
    end

    @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_check(32'h0000, ID_VALUE);
    $display("first transfer after the AHB reset done");

    // Responses of the register map
    ahb_check(OFFSET_BASE, '0);
    ahb_check(GAIN_BASE + 4*71, 32'd128);
    ahb_write(32'h0000, 32'h1234_5678, 1'b1);
    ahb_transfer(1'b0, OFFSET_BASE + 2, '0, 3'b010, read_data, error);
    if (!error) fail("unaligned read answered OKAY");
    ahb_transfer(1'b0, OFFSET_BASE, '0, 3'b000, read_data, error);
    if (!error) fail("byte read answered OKAY");
    ahb_read(32'h0044, read_data, error);
    if (!error) fail("unmapped read answered OKAY");
    ahb_read(GAIN_BASE + 4*72, read_data, error);
    if (!error) fail("read past GAIN answered OKAY");
    ahb_check(MU_ADDRESS, 32'h0000_0804);
    ahb_write(MU_ADDRESS, 32'h0000_0a03, 1'b0);
    ahb_check(MU_ADDRESS, 32'h0000_0a03);

    // IDLE and BUSY take no wait state
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_htrans = 2'b01;
    if (!ahb_hreadyout || ahb_hresp) fail("IDLE transfer not answered OKAY at once");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!ahb_hreadyout || ahb_hresp) fail("BUSY transfer not answered OKAY at once");
    $display("register map responses done");

    // Random trim values, written and read back
    for (int k = 0; k < POSITIONS; k++) begin
      offset_model[k] = 6'($urandom);
      gain_model[k] = 8'($urandom);
      if (k % 9 == 0) gain_model[k] = 8'd128;
      if (k % 13 == 0) gain_model[k] = 8'd255;
      if (k % 17 == 0) offset_model[k] = -6'sd32;
      ahb_write(OFFSET_BASE + 4*k, {$urandom} & 32'hffff_ffc0 | 32'(offset_model[k]) & 32'h3f, 1'b0);
      ahb_write(GAIN_BASE + 4*k, {24'($urandom), gain_model[k]}, 1'b0);
    end
    for (int k = 0; k < POSITIONS; k++) begin
      ahb_check(OFFSET_BASE + 4*k, 32'($signed(offset_model[k])));
      ahb_check(GAIN_BASE + 4*k, 32'(gain_model[k]));
    end
    $display("trim registers written and read back");

    // Trim arithmetic and latency on random samples
    repeat (2) @(negedge rx_clk);
    check_samples = 1'b1;
    repeat (300) @(negedge rx_clk);
    check_samples = 1'b0;
    $display("trim checked on %0d blocks", checks);

    // An access during an rx reset
    rx_rst_n = 1'b0;
    #10;
    ahb_read(32'h0000, read_data, error);
    if (!error) fail("read during rx reset answered OKAY");
    rx_rst_n = 1'b1;
    rx_release = $realtime;
    #20;
    @(negedge hclk);
    ahb_check(32'h0000, ID_VALUE);
    $display("access during rx reset done");

    // An rx reset of 6 to 9 ns at every point of a write
    for (int step = 0; step < 96; step++) begin
      logic [5:0] value;
      logic [31:0] after;
      logic        after_error;
      value = 6'(step % 31 + 1);
      fork
        begin
          ahb_transfer(1'b1, OFFSET_BASE + 4*7, 32'(value), 3'b010, read_data, error);
        end
        begin
          #(0.4 * (step / 3));
          rx_reset(6.0 + 1.5 * (step % 3));
        end
      join
      if (error) begin
        rx_sweep_errors++;
      end
      repeat (20) @(negedge hclk);
      ahb_read(OFFSET_BASE + 4*7, after, after_error);
      if (after_error) begin
        fail($sformatf("step %0d: read after the reset answered ERROR", step));
      end else if (error && after[5:0] != 6'd0) begin
        fail($sformatf("step %0d: write ended with ERROR and was served after the reset", step));
      end else if (!error && after[5:0] == value && req_rise < rx_release) begin
        fail($sformatf("step %0d: write raised before the reset was served after it", step));
      end else if (after[5:0] != value && after[5:0] != 6'd0) begin
        fail($sformatf("step %0d: OFFSET[7] reads %h", step, after));
      end
    end
    $display("rx reset sweep done, %0d of 96 writes ended with ERROR", rx_sweep_errors);
    if (rx_sweep_errors == 0 || rx_sweep_errors == 96) begin
      fail("the rx reset sweep missed either outcome");
    end
    offset_model[7] = '0;
    ahb_write(OFFSET_BASE + 4*7, 32'd0, 1'b0);

    // An AHB reset during a local or a forwarded write, then a read in the
    // first cycle after it, which must not take the dropped write's answer
    for (int step = 0; step < 96; step++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = (step < 16) ? OFFSET_BASE + 4*9 : SLOW_ADDRESS;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = (step < 16) ? 32'(offset_model[9]) : 32'(step % 16);
      repeat (step % 4) @(negedge hclk);
      #(0.5 * ((step / 4) % 4));
      ahb_hresetn = 1'b0;
      @(negedge hclk);
      repeat (2) @(negedge hclk);
      ahb_hresetn = 1'b1;
      ahb_check(GAIN_BASE + 4*9, 32'(gain_model[9]));
    end
    ahb_write(SLOW_ADDRESS, 32'hffff_f000, 1'b0);
    $display("AHB reset sweep done");

    // Trim again after the resets, with the values restored
    for (int k = 0; k < POSITIONS; k++) begin
      ahb_write(OFFSET_BASE + 4*k, 32'(offset_model[k]), 1'b0);
      ahb_write(GAIN_BASE + 4*k, 32'(gain_model[k]), 1'b0);
    end
    repeat (25) @(negedge rx_clk);
    check_samples = 1'b1;
    repeat (50) @(negedge rx_clk);
    check_samples = 1'b0;

    // Trim at the corners of OFFSET and GAIN, where the products are largest
    for (int k = 0; k < POSITIONS; k++) begin
      offset_model[k] = (k % 2 == 0) ? 6'sd31 : -6'sd32;
      case (k % 6)
        0, 1: gain_model[k] = 8'd255;
        2, 3: gain_model[k] = 8'd254;
        4: gain_model[k] = 8'd1;
        default: gain_model[k] = 8'd0;
      endcase
      ahb_write(OFFSET_BASE + 4*k, 32'(offset_model[k]), 1'b0);
      ahb_write(GAIN_BASE + 4*k, 32'(gain_model[k]), 1'b0);
    end
    repeat (25) @(negedge rx_clk);
    check_samples = 1'b1;
    repeat (150) @(negedge rx_clk);
    check_samples = 1'b0;
    $display("trim checked at the corners, %0d blocks in all", checks);

    // A transmit reset mid-run
    tx_reset(3);
    repeat (20) @(negedge tx_clk);
    $display("transmit feedthrough checked on %0d cycles", tx_checks);

    $display("crossing checked on %0d local answers", local_answers);
    if (checks < 500 || tx_checks < 1000 || local_answers < 300) begin
      fail($sformatf("too few checks: %0d blocks, %0d transmit cycles, %0d local answers",
                     checks, tx_checks, local_answers));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
