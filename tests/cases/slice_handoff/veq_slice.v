// Slice with a two-bit ring: sum bit 1 leaves from a gate and carry bit 0
// enters its register through a gate

module veq_slice (rx_clk, scan_en, ring_in_sum, ring_in_carry, ring_out_sum, ring_out_carry);
 input rx_clk;
 input scan_en;
 input [1:0] ring_in_sum;
 input [1:0] ring_in_carry;
 output [1:0] ring_out_sum;
 output [1:0] ring_out_carry;
 wire [3:0] stored;
 wire [3:0] held;
 wire [1:0] mixed;
 wire [1:0] inverted;

 SDFHx1_ASAP7_75t_R out_0 (.CLK(rx_clk), .D(held[0]), .SE(scan_en), .SI(held[3]), .QN(stored[0]));
 SDFHx1_ASAP7_75t_R out_1 (.CLK(rx_clk), .D(held[1]), .SE(scan_en), .SI(stored[0]), .QN(stored[1]));
 SDFHx1_ASAP7_75t_R out_2 (.CLK(rx_clk), .D(held[2]), .SE(scan_en), .SI(stored[1]), .QN(stored[2]));
 SDFHx1_ASAP7_75t_R out_3 (.CLK(rx_clk), .D(held[3]), .SE(scan_en), .SI(stored[2]), .QN(stored[3]));

 INVx1_ASAP7_75t_R out_inverter_0 (.A(stored[0]), .Y(inverted[0]));
 BUFx2_ASAP7_75t_R out_buffer_0 (.A(inverted[0]), .Y(ring_out_sum[0]));
 XOR2x1_ASAP7_75t_R out_gate_1 (.A(stored[1]), .B(stored[2]), .Y(ring_out_sum[1]));
 INVx1_ASAP7_75t_R out_inverter_2 (.A(stored[2]), .Y(ring_out_carry[0]));
 INVx1_ASAP7_75t_R out_inverter_3 (.A(stored[3]), .Y(inverted[1]));
 BUFx2_ASAP7_75t_R out_buffer_3 (.A(inverted[1]), .Y(ring_out_carry[1]));

 SDFHx1_ASAP7_75t_R in_0 (.CLK(rx_clk), .D(ring_in_sum[0]), .SE(scan_en), .SI(stored[3]), .QN(held[0]));
 SDFHx1_ASAP7_75t_R in_1 (.CLK(rx_clk), .D(ring_in_sum[1]), .SE(scan_en), .SI(held[0]), .QN(held[1]));
 AND2x2_ASAP7_75t_R in_gate_2 (.A(ring_in_carry[0]), .B(held[1]), .Y(mixed[0]));
 SDFHx1_ASAP7_75t_R in_2 (.CLK(rx_clk), .D(mixed[0]), .SE(scan_en), .SI(held[1]), .QN(held[2]));
 BUFx2_ASAP7_75t_R in_buffer_3 (.A(ring_in_carry[1]), .Y(mixed[1]));
 SDFHx1_ASAP7_75t_R in_3 (.CLK(rx_clk), .D(mixed[1]), .SE(scan_en), .SI(held[2]), .QN(held[3]));
endmodule
