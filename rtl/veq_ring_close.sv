// Ring closing register

module veq_ring_close
  import veq_pkg::*;
(
  input  logic                                 rx_clk,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]  sum_in,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]  carry_in,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]  sum_out,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]  carry_out
);

  always_ff @(posedge rx_clk) begin
    sum_out <= sum_in;
    carry_out <= carry_in;
  end

endmodule
