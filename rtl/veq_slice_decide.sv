// Slicer and error
module veq_slice_decide
  import veq_pkg::*;
(
  input  logic                     clk,
  input  logic [SUM_WIDTH-1:0]     filter_sum,
  input  logic [3*LEVEL_WIDTH-1:0] thresholds,
  input  logic [4*LEVEL_WIDTH-1:0] levels,
  output logic [1:0]               decision,
  output logic [ERROR_WIDTH-1:0]   error
);

  logic [2:0] reached;
  logic [1:0] level;
  logic [ERROR_WIDTH-1:0] clamped [4];

  // Compare with the thresholds
  for (genvar t = 0; t < 3; t++) begin : threshold
    assign reached[t] = $signed(filter_sum) >= $signed(thresholds[t*LEVEL_WIDTH +: LEVEL_WIDTH]);
  end

  assign level = 2'(reached[0]) + 2'(reached[1]) + 2'(reached[2]);

  // Form the error against every level while the compares settle
  for (genvar l = 0; l < 4; l++) begin : candidate
    // The shift drops the six low bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_WIDTH:0] distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [SUM_WIDTH-6:0] scaled;
    assign distance = $signed({filter_sum[SUM_WIDTH-1], filter_sum})
                      - $signed({levels[l*LEVEL_WIDTH+LEVEL_WIDTH-1], levels[l*LEVEL_WIDTH +: LEVEL_WIDTH]})
                      + (SUM_WIDTH+1)'(32);
    assign scaled = distance[SUM_WIDTH:6];
    always_comb begin
      if (scaled > (SUM_WIDTH-5)'(31)) clamped[l] = ERROR_WIDTH'(31);
      else if (scaled < -(SUM_WIDTH-5)'(32)) clamped[l] = ERROR_WIDTH'(-32);
      else clamped[l] = scaled[ERROR_WIDTH-1:0];
    end
  end

  // Register the Gray-coded decision and its error (E7)
  always_ff @(posedge clk) begin
    decision <= level ^ (level >> 1);
    error <= clamped[level];
  end

endmodule
