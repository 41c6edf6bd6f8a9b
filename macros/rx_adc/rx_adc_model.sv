// ADC macro simulation model
module rx_adc (
  output logic [503:0] dout,
  output logic clk_div
);

  localparam realtime VALID_DELAY = 237ps;

  realtime half_period;
  realtime next_edge;

  initial begin
    clk_div = 1'b0;
    dout = '0;

    // Read the period after time 0, once the testbench has set it
    #1ps;
    half_period = veq_tb_pkg::adc_period_ns * 1ns / 2.0;
    if (2.0 * half_period <= VALID_DELAY)
      $fatal(1, "rx_adc: period %0.4f ns is not longer than the 237 ps output delay",
             veq_tb_pkg::adc_period_ns);

    // Schedule every edge from time 0, so rounding to the time precision never accumulates.
    // Each wait is about half a period and never zero, so the zero-delay warning is off.
    next_edge = half_period;
    forever begin
      // verilator lint_off ZERODLY
      #(next_edge - $realtime);
      // verilator lint_on ZERODLY
      clk_div = ~clk_div;
      next_edge = next_edge + half_period;
    end
  end

  always @(posedge clk_div) begin
    logic [503:0] block;
    block = veq_tb_pkg::adc_next_block();
    #(VALID_DELAY);
    dout = block;
  end

endmodule
