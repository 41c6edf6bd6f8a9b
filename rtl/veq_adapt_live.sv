// Live linear values
module veq_adapt_live
  import veq_pkg::*;
#(
  localparam int TAPS = 9,
  localparam int LIVE_TAP_WIDTH = PAIR_WIDTH
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                derive,
  input  logic [TAPS-1:0][MASTER_WIDTH-1:0]   taps,
  output logic [TAPS-1:0][LIVE_TAP_WIDTH-1:0] taps_live,
  output logic [CORRECTION_WIDTH-1:0]         correction
);

  localparam int GROUPS = 3;

  // Round every master tap
  logic [TAPS-1:0][LIVE_TAP_WIDTH-1:0] rounded;

  for (genvar k = 0; k < TAPS; k++) begin : g_round
    veq_adapt_round u_round (
      .master (taps[k]),
      .live   (rounded[k])
    );
  end

  // The gate stays open three cycles and every register loads each time, so
  // the group sums and the correction settle on the third edge.
  logic [1:0] settle;
  logic       live_load;
  logic       live_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], derive};
    end
  end

  assign live_load = derive | (|settle);

  veq_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_load),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  // Group sums and the correction constant
  logic [GROUPS-1:0][TABLE_WIDTH-1:0] group_sum;

  always_ff @(posedge live_clk) begin
    taps_live <= rounded;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge live_clk) begin
      group_sum[g] <= TABLE_WIDTH'(signed'(taps_live[3 * g]))
                      + TABLE_WIDTH'(signed'(taps_live[3 * g + 1]))
                      + TABLE_WIDTH'(signed'(taps_live[3 * g + 2]));
    end
  end

  always_ff @(posedge live_clk) begin
    correction <= CORRECTION_WIDTH'(0)
                  - CORRECTION_WIDTH'(signed'(group_sum[0]))
                  - CORRECTION_WIDTH'(signed'(group_sum[1]))
                  - CORRECTION_WIDTH'(signed'(group_sum[2]));
  end

endmodule
