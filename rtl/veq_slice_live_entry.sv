// Live table entry
module veq_slice_live_entry
  import veq_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int WIDTH = TABLE_WIDTH,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      reset,
  input  logic [UPDATE_LANES-1:0]                   update_valid,
  input  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] update_index,
  input  logic [UPDATE_LANES*WIDTH-1:0]             update_data,
  output logic [WIDTH-1:0]                          value
);

  logic [UPDATE_LANES-1:0] hit;
  logic enable;
  logic gated_clk;
  logic [WIDTH-1:0] next_value;

  // Decode both lanes
  for (genvar l = 0; l < UPDATE_LANES; l++) begin : lane
    assign hit[l] = update_valid[l]
                    && (update_index[l*UPDATE_INDEX_WIDTH +: UPDATE_INDEX_WIDTH] == UPDATE_INDEX_WIDTH'(INDEX));
  end

  // Lane 1 wins when both lanes name the entry
  always_comb begin
    if (reset) next_value = RESET_VALUE;
    else if (hit[1]) next_value = update_data[WIDTH +: WIDTH];
    else next_value = update_data[0 +: WIDTH];
  end

  // Gate the clock by the write, and open it during reset to load the reset value
  assign enable = reset | (|hit);

  veq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) value <= next_value;

endmodule
