// ADC stand-in for the top's unit testbench
`timescale 1ns / 1ps

module rx_adc (
  output logic [503:0] dout,
  output logic         clk_div
);

  // A period of 678 ps, data changing 100 ps after the rising edge
  initial begin
    clk_div = 1'b0;
    dout = '0;
    forever begin
      #0.339;
      clk_div = 1'b1;
      #0.1;
      for (int i = 0; i < 504; i += 8) begin
        dout[i +: 8] = 8'($urandom);
      end
      #0.239;
      clk_div = 1'b0;
    end
  end

endmodule
