// Small stitched netlist, chain 0 skips a flop

module veq_top (scan_clk, tx_clk, hclk, scan_mode, scan_en, rx_rst_n, tx_rst_n, ahb_hresetn, scan_in, scan_out);
 input scan_clk;
 input tx_clk;
 input hclk;
 input scan_mode;
 input scan_en;
 input rx_rst_n;
 input tx_rst_n;
 input ahb_hresetn;
 input [23:0] scan_in;
 output [23:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain0_q3;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain22_q0;
 wire chain22_q1;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q2));
 SDFHx1_ASAP7_75t_R chain0_flop3 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q2), .QN(chain0_q3));
 assign scan_out[0] = chain0_q3;

 SDFLx1_ASAP7_75t_R chain1_flop0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 assign scan_out[1] = chain1_q2;

 SDFHx1_ASAP7_75t_R chain22_flop0 (.CLK(tx_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[22]), .QN(chain22_q0));
 SDFHx1_ASAP7_75t_R chain22_flop1 (.CLK(tx_clk), .D(1'b0), .SE(scan_en), .SI(chain22_q0), .QN(chain22_q1));
 assign scan_out[22] = chain22_q1;

 assign scan_out[2] = 1'b0;
 assign scan_out[3] = 1'b0;
 assign scan_out[4] = 1'b0;
 assign scan_out[5] = 1'b0;
 assign scan_out[6] = 1'b0;
 assign scan_out[7] = 1'b0;
 assign scan_out[8] = 1'b0;
 assign scan_out[9] = 1'b0;
 assign scan_out[10] = 1'b0;
 assign scan_out[11] = 1'b0;
 assign scan_out[12] = 1'b0;
 assign scan_out[13] = 1'b0;
 assign scan_out[14] = 1'b0;
 assign scan_out[15] = 1'b0;
 assign scan_out[16] = 1'b0;
 assign scan_out[17] = 1'b0;
 assign scan_out[18] = 1'b0;
 assign scan_out[19] = 1'b0;
 assign scan_out[20] = 1'b0;
 assign scan_out[21] = 1'b0;
 assign scan_out[23] = 1'b0;

endmodule
