// Sample distribution to the slices

module veq_distribute
  import veq_pkg::*;
(
  input  logic                                               rx_clk,
  input  logic                                               rst_n,
  input  logic                                               sample_valid,
  input  logic [POSITIONS*SAMPLE_WIDTH-1:0]                  sample,
  output logic [SLICES-1:0]                                  smp_valid,
  output logic [SLICES-1:0][SLICE_POSITIONS*SAMPLE_WIDTH-1:0] smp_data,
  output logic [SLICES-1:0][PREV_SAMPLES*SAMPLE_WIDTH-1:0]    smp_prev
);

  localparam int SLICE_BITS = SLICE_POSITIONS * SAMPLE_WIDTH;
  localparam int PREV_BITS = PREV_SAMPLES * SAMPLE_WIDTH;

  logic [PREV_BITS-1:0] tail;

  // Hold the last samples of the block for the next block's slice 0
  always_ff @(posedge rx_clk) begin
    tail <= sample[POSITIONS*SAMPLE_WIDTH-1 -: PREV_BITS];
  end

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= {SLICES{sample_valid}};
    end
  end

  // Give each slice its own samples and its neighbour's last ones
  always_ff @(posedge rx_clk) begin
    smp_prev[0] <= tail;
    for (int s = 0; s < SLICES; s++) begin
      smp_data[s] <= sample[s*SLICE_BITS +: SLICE_BITS];
    end
    for (int s = 1; s < SLICES; s++) begin
      smp_prev[s] <= sample[s*SLICE_BITS-1 -: PREV_BITS];
    end
  end

endmodule
