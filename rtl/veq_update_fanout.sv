// Live-value lanes to the slices

module veq_update_fanout
  import veq_pkg::*;
(
  input  logic                                          rx_clk,
  input  logic                                          rst_n,
  input  logic [UPDATE_LANES-1:0]                       in_valid,
  input  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]    in_index,
  input  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]     in_data,
  output logic [UPDATE_LANES-1:0]                       out_valid,
  output logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]    out_index,
  output logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]     out_data
);

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    out_index <= in_index;
    out_data <= in_data;
  end

endmodule
