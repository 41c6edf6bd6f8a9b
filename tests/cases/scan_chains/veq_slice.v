// Slice with a flop on no chain, a chain over two clock roots and unbuffered scan inputs

module veq_slice (rx_clk, scan_en, scan_in, scan_out, data_in, data_out);
 input rx_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;
 wire first_q;
 wire second_q;
 wire third_q;
 wire lost_q;
 wire gated_clk;
 wire buffered;

 SDFHx1_ASAP7_75t_R u_first (.CLK(rx_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 BUFx2_ASAP7_75t_R u_hop (.A(first_q), .Y(buffered));
 SDFHx1_ASAP7_75t_R u_second (.CLK(rx_clk), .D(first_q), .SE(scan_en), .SI(buffered), .QN(second_q));
 NAND2x1_ASAP7_75t_R u_clock_gate (.A(rx_clk), .B(data_in), .Y(gated_clk));
 SDFHx1_ASAP7_75t_R u_third (.CLK(rx_clk), .D(second_q), .SE(scan_en), .SI(scan_in[1]), .QN(third_q));
 SDFHx1_ASAP7_75t_R u_fourth (.CLK(gated_clk), .D(third_q), .SE(scan_en), .SI(third_q), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R u_lost (.CLK(rx_clk), .D(third_q), .SE(scan_en), .SI(1'b0), .QN(lost_q));
 assign scan_out[0] = second_q;
 assign data_out = lost_q;
endmodule
