// Live tables
module veq_slice_live
  import veq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  logic                                       reset,
  input  logic [UPDATE_LANES-1:0]                    update_valid,
  input  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] update_index,
  input  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]  update_data,
  output logic [12*TABLE_WIDTH-1:0]                  table_entries,
  output logic [CORRECTION_WIDTH-1:0]                correction,
  output logic [3*LEVEL_WIDTH-1:0]                   thresholds,
  output logic [4*LEVEL_WIDTH-1:0]                   levels,
  output logic [PAIRS*16*PAIR_WIDTH-1:0]             pair_entries
);

  localparam logic [3*LEVEL_WIDTH-1:0] THRESHOLD_RESET = {20'sd4096, 20'sd0, -20'sd4096};
  localparam logic [4*LEVEL_WIDTH-1:0] LEVEL_RESET = {20'sd6144, 20'sd2048, -20'sd2048, -20'sd6144};

  logic [UPDATE_LANES*TABLE_WIDTH-1:0] data_table;
  logic [UPDATE_LANES*CORRECTION_WIDTH-1:0] data_correction;
  logic [UPDATE_LANES*PAIR_WIDTH-1:0] data_pair;

  // Cut each lane's data to the entry width
  for (genvar l = 0; l < UPDATE_LANES; l++) begin : lane
    assign data_table[l*TABLE_WIDTH +: TABLE_WIDTH] = update_data[l*UPDATE_DATA_WIDTH +: TABLE_WIDTH];
    assign data_correction[l*CORRECTION_WIDTH +: CORRECTION_WIDTH] =
      update_data[l*UPDATE_DATA_WIDTH +: CORRECTION_WIDTH];
    assign data_pair[l*PAIR_WIDTH +: PAIR_WIDTH] = update_data[l*UPDATE_DATA_WIDTH +: PAIR_WIDTH];
  end

  // Linear table entries, E[0] passing the current sample after reset
  for (genvar e = 0; e < 12; e++) begin : linear
    veq_slice_live_entry #(
      .INDEX       (e),
      .WIDTH       (TABLE_WIDTH),
      .RESET_VALUE ((e < 4) ? TABLE_WIDTH'(128) : '0)
    ) u_entry (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .update_valid (update_valid),
      .update_index (update_index),
      .update_data  (data_table),
      .value        (table_entries[e*TABLE_WIDTH +: TABLE_WIDTH])
    );
  end

  // Correction constant
  veq_slice_live_entry #(
    .INDEX       (LIVE_CORRECTION),
    .WIDTH       (CORRECTION_WIDTH),
    .RESET_VALUE (-CORRECTION_WIDTH'(128))
  ) u_correction (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .update_valid (update_valid),
    .update_index (update_index),
    .update_data  (data_correction),
    .value        (correction)
  );

  // Slicer thresholds and levels
  for (genvar t = 0; t < 3; t++) begin : threshold
    veq_slice_live_entry #(
      .INDEX       (LIVE_THRESHOLD + t),
      .WIDTH       (LEVEL_WIDTH),
      .RESET_VALUE (THRESHOLD_RESET[t*LEVEL_WIDTH +: LEVEL_WIDTH])
    ) u_entry (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .update_valid (update_valid),
      .update_index (update_index),
      .update_data  (update_data),
      .value        (thresholds[t*LEVEL_WIDTH +: LEVEL_WIDTH])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : level
    veq_slice_live_entry #(
      .INDEX       (LIVE_LEVEL + l),
      .WIDTH       (LEVEL_WIDTH),
      .RESET_VALUE (LEVEL_RESET[l*LEVEL_WIDTH +: LEVEL_WIDTH])
    ) u_entry (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .update_valid (update_valid),
      .update_index (update_index),
      .update_data  (update_data),
      .value        (levels[l*LEVEL_WIDTH +: LEVEL_WIDTH])
    );
  end

  // Pair entries
  for (genvar e = 0; e < PAIRS * 16; e++) begin : pair
    veq_slice_live_entry #(
      .INDEX (LIVE_PAIR + e),
      .WIDTH (PAIR_WIDTH)
    ) u_entry (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .update_valid (update_valid),
      .update_index (update_index),
      .update_data  (data_pair),
      .value        (pair_entries[e*PAIR_WIDTH +: PAIR_WIDTH])
    );
  end

endmodule
