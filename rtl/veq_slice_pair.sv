// Pair term lookup
module veq_slice_pair
  import veq_pkg::*;
(
  input  logic [3:0]               address,
  input  logic [16*PAIR_WIDTH-1:0] entries,
  output logic [PAIR_WIDTH-1:0]    term
);

  logic [PAIR_WIDTH-1:0] entry;

  // Select Q[p][a] and invert its sign bit for the constant row
  assign entry = entries[address*PAIR_WIDTH +: PAIR_WIDTH];
  assign term = {~entry[PAIR_WIDTH-1], entry[PAIR_WIDTH-2:0]};

endmodule
