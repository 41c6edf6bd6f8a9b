// Top with a two-bit ring. Slice 0 to 1 has a repeater on sum bit 0 and a
// gate on sum bit 1, slice 1 to 2 crosses the carry bits, sum bit 1 of
// slice 2 also feeds a top register, and of slice 3 to 0 sum bit 0 is
// correct, sum bit 1 lacks the inverter behind the ring-close register's QN,
// carry bit 0 bypasses the register, and carry bit 1 is correct and tapped by
// a chain end

module veq_top (rx_clk, scan_en, scan_in, scan_out, tap);
 input rx_clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input tap;
 wire [1:0] sum_01;
 wire [1:0] carry_01;
 wire [1:0] sum_12;
 wire [1:0] carry_12;
 wire [1:0] sum_23;
 wire [1:0] carry_23;
 wire [1:0] sum_30;
 wire [1:0] carry_30;
 wire [1:0] sum_in1;
 wire [1:0] sum_in3;
 wire [1:0] sum_close;
 wire [1:0] sum_in0;
 wire carry_close;
 wire carry_in0;
 wire spare;

 veq_slice u_slice0 (.rx_clk(rx_clk), .ring_in_sum(sum_in0), .ring_in_carry({carry_in0, carry_30[0]}),
    .ring_out_sum(sum_01), .ring_out_carry(carry_01));
 veq_slice u_slice1 (.rx_clk(rx_clk), .ring_in_sum(sum_in1), .ring_in_carry(carry_01),
    .ring_out_sum(sum_12), .ring_out_carry(carry_12));
 veq_slice u_slice2 (.rx_clk(rx_clk), .ring_in_sum(sum_12), .ring_in_carry({carry_12[0], carry_12[1]}),
    .ring_out_sum(sum_23), .ring_out_carry(carry_23));
 veq_slice u_slice3 (.rx_clk(rx_clk), .ring_in_sum(sum_in3), .ring_in_carry(carry_23),
    .ring_out_sum(sum_30), .ring_out_carry(carry_30));

 BUFx2_ASAP7_75t_R repeater_0 (.A(sum_01[0]), .Y(sum_in1[0]));
 AND2x2_ASAP7_75t_R gate_1 (.A(sum_01[1]), .B(tap), .Y(sum_in1[1]));

 BUFx2_ASAP7_75t_R repeater_2 (.A(sum_23[0]), .Y(sum_in3[0]));
 BUFx2_ASAP7_75t_R repeater_3 (.A(sum_23[1]), .Y(sum_in3[1]));
 SDFHx1_ASAP7_75t_R u_spare (.CLK(rx_clk), .D(sum_23[1]), .SE(scan_en), .SI(scan_in), .QN(spare));

 SDFHx1_ASAP7_75t_R \u_ring_close.sum_out[0]$_DFF_P_  (.CLK(rx_clk), .D(sum_30[0]), .SE(scan_en), .SI(spare), .QN(sum_close[0]));
 INVx1_ASAP7_75t_R ring_close_inverter_0 (.A(sum_close[0]), .Y(sum_in0[0]));
 SDFHx1_ASAP7_75t_R \u_ring_close.sum_out[1]$_DFF_P_  (.CLK(rx_clk), .D(sum_30[1]), .SE(scan_en), .SI(sum_close[0]), .QN(sum_in0[1]));
 SDFHx1_ASAP7_75t_R \u_ring_close.carry_out[1]$_DFF_P_  (.CLK(rx_clk), .D(carry_30[1]), .SE(scan_en), .SI(sum_in0[1]), .QN(carry_close));
 INVx1_ASAP7_75t_R ring_close_inverter_1 (.A(carry_close), .Y(carry_in0));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(carry_close), .Y(scan_out));
endmodule

module veq_slice (rx_clk, ring_in_sum, ring_in_carry, ring_out_sum, ring_out_carry);
 input rx_clk;
 input [1:0] ring_in_sum;
 input [1:0] ring_in_carry;
 output [1:0] ring_out_sum;
 output [1:0] ring_out_carry;
endmodule
