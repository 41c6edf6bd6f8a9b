// ADC macro black box
module rx_adc (
  output logic [503:0] dout,
  output logic clk_div
);
endmodule
