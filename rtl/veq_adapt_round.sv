// Master to live rounding
module veq_adapt_round
  import veq_pkg::*;
(
  // The bits below the half only round
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MASTER_WIDTH-1:0] master,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PAIR_WIDTH-1:0]   live
);

  localparam int FRACTION = 14;
  localparam int WHOLE_BITS = MASTER_WIDTH - FRACTION + 1;

  logic [WHOLE_BITS-1:0] whole;
  logic                  fits;

  // Round half up, then clamp to the live width
  assign whole = {master[MASTER_WIDTH-1], master[MASTER_WIDTH-1:FRACTION]} + WHOLE_BITS'(master[FRACTION-1]);
  assign fits = &whole[WHOLE_BITS-1:PAIR_WIDTH-1] | ~|whole[WHOLE_BITS-1:PAIR_WIDTH-1];

  always_comb begin
    if (fits) begin
      live = whole[PAIR_WIDTH-1:0];
    end else if (whole[WHOLE_BITS-1]) begin
      live = {1'b1, {(PAIR_WIDTH-1){1'b0}}};
    end else begin
      live = {1'b0, {(PAIR_WIDTH-1){1'b1}}};
    end
  end

endmodule
