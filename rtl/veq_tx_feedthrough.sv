// Transmit feedthrough

module veq_tx_feedthrough #(
  parameter int WIDTH = 144
) (
  input  logic             tx_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  logic [WIDTH-1:0] east_data;
  logic [WIDTH-1:0] middle_data;
  logic             east_valid;
  logic             middle_valid;

  // East edge, north strip, west edge
  always_ff @(posedge tx_clk) begin
    east_data <= in_data;
    middle_data <= east_data;
    out_data <= middle_data;
  end

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      east_valid <= in_valid;
      middle_valid <= east_valid;
      out_valid <= middle_valid;
    end
  end

endmodule
