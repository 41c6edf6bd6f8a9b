// Reset testbench package
`timescale 1ns/1ps
package veq_tb_pkg;

  // ADC period, the functional rx_clk
  real adc_period_ns = 0.6775;

  // Known ADC blocks, so the data path carries no unknown into the control
  int unsigned block_count = 0;

  function automatic logic [503:0] adc_next_block();
    logic [503:0] block;
    for (int word = 0; word < 16; word++)
      block[32*word +: 32] = 32'h9E37_79B9 * (block_count + 1) + 32'h7F4A_7C15 * word;
    block_count++;
    return block;
  endfunction

endpackage
