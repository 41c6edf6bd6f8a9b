// Scan shift through every chain
`timescale 1ns/1ps
module veq_scan_tb;

  // Chains, lengths and shift latencies of the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD = 20.0;
  localparam int EXTRA = 64;

  logic        shift_clk = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic [23:0] sent [$];

  int errors = 0;
  int compared = 0;
  int polarity [24];
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  veq_top u_dut (
    .scan_clk    (shift_clk),
    .tx_clk      (shift_clk),
    .hclk        (shift_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .rx_rst_n    (1'b1),
    .tx_rst_n    (1'b1),
    .ahb_hresetn (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clock shared by the three domains
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  function automatic logic [23:0] next_pattern();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[23:0];
  endfunction

  initial begin
    int cycles;

    cycles = MAX_LATENCY + EXTRA;
    foreach (polarity[chain]) polarity[chain] = -1;
    $display("scan bench: %0d chains, longest latency %0d, shifting %0d cycles", CHAINS_USED, MAX_LATENCY, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit just after the rising edge
      @(posedge shift_clk);
      #1;
      scan_in = next_pattern();
      sent.push_back(scan_in);

      // Compare just before the next rising edge
      #(PERIOD - 2);
      for (int chain = 0; chain < 24; chain++) begin
        logic expected;
        if (!USED[chain] || cycle < LATENCY[chain])
          continue;
        expected = sent[cycle - LATENCY[chain]][chain];
        compared++;
        if ($isunknown(scan_out[chain])) begin
          errors++;
          if (errors <= 20)
            $display("ERROR chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
        end else begin
          if (polarity[chain] < 0) begin
            polarity[chain] = (scan_out[chain] == expected) ? 0 : 1;
            $display("scan bench: chain %0d, %0d flops, latency %0d, %s", chain, LENGTH[chain], LATENCY[chain],
                     polarity[chain] ? "inverted" : "true");
          end
          if ((scan_out[chain] ^ polarity[chain][0]) !== expected) begin
            errors++;
            if (errors <= 20)
              $display("ERROR chain %0d cycle %0d: scan_out %b, pattern bit %b sent %0d cycles before", chain, cycle,
                       scan_out[chain], expected, LATENCY[chain]);
          end
        end
      end
    end

    if (errors == 0 && compared > 0) begin
      $display("SCAN PASS: %0d chains shifted %0d bits each with no mismatch", CHAINS_USED, EXTRA);
    end else begin
      $display("SCAN FAIL: %0d mismatches in %0d compared bits", errors, compared);
      $error("broken scan chain");
    end
    $finish;
  end

endmodule
