// Decision gather

module veq_gather
  import veq_pkg::*;
(
  input  logic                                rx_clk,
  input  logic                                rst_n,
  input  logic [SLICES-1:0]                   slice_valid,
  input  logic [SLICES-1:0][2*SLICE_POSITIONS-1:0] slice_data,
  output logic                                dec_valid,
  output logic [2*POSITIONS-1:0]              dec_data
);

  logic [SLICES-1:0]      middle_valid;
  logic [2*POSITIONS-1:0] middle_data;

  // Stage 1 in the middle channel
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      middle_valid <= '0;
    end else begin
      middle_valid <= slice_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    middle_data <= slice_data;
  end

  // Stage 2 in the east strip
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= &middle_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    dec_data <= middle_data;
  end

endmodule
