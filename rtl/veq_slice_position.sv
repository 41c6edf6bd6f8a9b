// Filter sum of one position
module veq_slice_position
  import veq_pkg::*;
#(
  parameter int POSITION = 0,
  localparam int GROUPS = (POSITION >= 6) ? 3 : (POSITION >= 3) ? 2 : 1
) (
  input  logic                                 clk,
  input  logic [GROUPS*3*SAMPLE_WIDTH-1:0]     group_samples,
  input  logic [SPAN*2-1:0]                    symbols,
  input  logic [GROUPS*SAMPLE_WIDTH-1:0]       leads,
  input  logic [GROUPS*4*TABLE_WIDTH-1:0]      table_entries,
  input  logic [CORRECTION_WIDTH-1:0]          correction,
  input  logic [PAIRS*16*PAIR_WIDTH-1:0]       pair_entries,
  // Ring rows reach only positions 0 to 5
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*SUM_WIDTH-1:0]               ring_rows,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SUM_WIDTH-1:0]                 filter_sum
);

  localparam int W = SUM_WIDTH;
  localparam int PLANE_ROWS = SAMPLE_WIDTH * GROUPS;
  localparam int ROWS = PLANE_ROWS + PAIRS + 2;
  localparam logic [W-1:0] OFFSET = W'(-(GROUPS * 63 * 2048 + 8192 + PAIRS * 1024));

  // Bits of the tree rows that can change
  function automatic logic [ROWS*W-1:0] variable_bits();
    logic [ROWS*W-1:0] mask;
    int row;
    mask = '0;
    for (int t = 0; t < SAMPLE_WIDTH; t++) begin
      for (int g = 0; g < GROUPS; g++) begin
        row = t * GROUPS + g;
        for (int b = 0; b < TABLE_WIDTH; b++) mask[row * W + t + b] = 1'b1;
        if (t > 0) mask[row * W + t - 1] = 1'b1;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int b = 0; b < PAIR_WIDTH; b++) mask[(PLANE_ROWS + p) * W + 1 + b] = 1'b1;
    end
    for (int b = 0; b < CORRECTION_WIDTH; b++) mask[(ROWS - 2) * W + b] = 1'b1;
    mask[(ROWS - 1) * W + 5] = 1'b1;
    if (GROUPS > 1) mask[(ROWS - 1) * W + 6] = 1'b1;
    return mask;
  endfunction

  localparam logic [ROWS*W-1:0] VARIABLE = variable_bits();
  localparam logic [ROWS*W-1:0] ONES = {OFFSET, {(ROWS - 1) * W{1'b0}}};

  logic [SAMPLE_WIDTH*TABLE_WIDTH-1:0] planes [GROUPS];
  logic [SAMPLE_WIDTH*TABLE_WIDTH-1:0] planes_e2 [GROUPS];
  logic [PAIR_WIDTH-1:0] terms [PAIRS];
  logic [PAIR_WIDTH-1:0] terms_e2 [PAIRS];

  // Look up the linear groups
  for (genvar g = 0; g < GROUPS; g++) begin : group
    veq_slice_group u_group (
      .first   (group_samples[(3*g)*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
      .second  (group_samples[(3*g+1)*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
      .third   (group_samples[(3*g+2)*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
      .entries (table_entries[g*4*TABLE_WIDTH +: 4*TABLE_WIDTH]),
      .planes  (planes[g])
    );
  end

  // Look up the pair terms
  for (genvar j = 1; j < SPAN; j++) begin : later
    for (genvar i = 0; i < j; i++) begin : earlier
      localparam int P = j * (j - 1) / 2 + i;
      veq_slice_pair u_pair (
        .address ({symbols[2*i +: 2], symbols[2*j +: 2]}),
        .entries (pair_entries[P*16*PAIR_WIDTH +: 16*PAIR_WIDTH]),
        .term    (terms[P])
      );
    end
  end

  // Register the lookups (E2)
  always_ff @(posedge clk) begin
    planes_e2 <= planes;
    terms_e2 <= terms;
  end

  logic [ROWS*W-1:0] rows;
  logic [1:0] sign_count;

  // Align the rows, with each plane's missing one in the free bit of the next plane
  for (genvar t = 0; t < SAMPLE_WIDTH; t++) begin : plane
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [W-1:0] row;
      if (t == 0) begin : first
        assign row = W'(planes_e2[g][0 +: TABLE_WIDTH]);
      end else begin : later
        logic missing;
        assign missing = ~leads[g*SAMPLE_WIDTH+t-1];
        assign row = (W'(planes_e2[g][t*TABLE_WIDTH +: TABLE_WIDTH]) << t) | (W'(missing) << (t - 1));
      end
      assign rows[(t*GROUPS+g)*W +: W] = row;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    assign rows[(PLANE_ROWS+p)*W +: W] = W'(terms_e2[p]) << 1;
  end

  assign rows[(ROWS-2)*W +: W] = W'({~correction[CORRECTION_WIDTH-1], correction[CORRECTION_WIDTH-2:0]});

  // Count the negated sign planes for the constant row
  always_comb begin
    sign_count = '0;
    for (int g = 0; g < GROUPS; g++) sign_count = sign_count + 2'(leads[g*SAMPLE_WIDTH+SAMPLE_WIDTH-1]);
  end

  assign rows[(ROWS-1)*W +: W] = OFFSET | (W'(sign_count) << 5);

  logic [W-1:0] sum_e5;
  logic [W-1:0] carry_e5;

  // Reduce in three stages (E3 to E5), the ring rows joining the last
  veq_slice_tree #(
    .ROWS          (ROWS),
    .VARIABLE      (VARIABLE),
    .ONES          (ONES),
    .FIRST_LEVELS  (3),
    .SECOND_LEVELS (3),
    .LATE          (POSITION < RING_POSITIONS)
  ) u_tree (
    .clk       (clk),
    .rows      (rows),
    .late_rows (ring_rows),
    .sum       (sum_e5),
    .carry     (carry_e5)
  );

  // Add the last two rows (E6)
  always_ff @(posedge clk) filter_sum <= sum_e5 + carry_e5;

endmodule
