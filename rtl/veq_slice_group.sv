// Linear group lookup
module veq_slice_group
  import veq_pkg::*;
(
  input  logic [SAMPLE_WIDTH-1:0]   first,
  input  logic [SAMPLE_WIDTH-1:0]   second,
  input  logic [SAMPLE_WIDTH-1:0]   third,
  input  logic [4*TABLE_WIDTH-1:0]  entries,
  output logic [SAMPLE_WIDTH*TABLE_WIDTH-1:0] planes
);

  // Plane t selects E[u][v] and negates it by inversion. The missing one of each
  // negation and the sign extension are added by the tree's constant row, and the
  // sign bit leaves inverted for the same reason.
  for (genvar t = 0; t < SAMPLE_WIDTH; t++) begin : plane
    logic [1:0] address;
    logic negate;
    logic [TABLE_WIDTH-1:0] flipped;
    assign address = {first[t] ^ second[t], first[t] ^ third[t]};
    assign negate = (t == SAMPLE_WIDTH - 1) ? first[t] : ~first[t];
    assign flipped = entries[address*TABLE_WIDTH +: TABLE_WIDTH] ^ {TABLE_WIDTH{negate}};
    assign planes[t*TABLE_WIDTH +: TABLE_WIDTH] = {~flipped[TABLE_WIDTH-1], flipped[TABLE_WIDTH-2:0]};
  end

endmodule
