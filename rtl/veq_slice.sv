// Equalizer slice
module veq_slice
  import veq_pkg::*;
(
  input  logic                                       rx_clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]                    scan_out,
  input  logic                                       smp_valid,
  input  logic [SLICE_POSITIONS*SAMPLE_WIDTH-1:0]    smp_data,
  input  logic [PREV_SAMPLES*SAMPLE_WIDTH-1:0]       smp_prev,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_in_sum,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_in_carry,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_out_sum,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_out_carry,
  output logic                                       dec_valid,
  output logic [SLICE_POSITIONS*2-1:0]               dec_data,
  input  logic                                       cap_start,
  output logic                                       cap_busy,
  input  logic                                       cap_rd_en,
  input  logic [5:0]                                 cap_rd_word,
  input  logic [4:0]                                 cap_rd_pos,
  output logic                                       cap_rd_valid,
  output logic [CAPTURE_FIELD_WIDTH-1:0]             cap_rd_data,
  input  logic [UPDATE_LANES-1:0]                    upd_valid,
  input  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] upd_index,
  input  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]  upd_data
);

  localparam int NP = PREV_SAMPLES;
  localparam int X = SAMPLE_WIDTH;
  localparam int OWN = SLICE_POSITIONS * SAMPLE_WIDTH;

  assign scan_out = '0;

  logic reset;
  logic sample_valid;
  logic [OWN-1:0] samples;
  logic [NP*X-1:0] previous_samples;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_sum;
  logic [RING_POSITIONS*SUM_WIDTH-1:0] ring_carry;
  logic capture_start;
  logic read_enable;
  logic [5:0] read_word;
  logic [4:0] read_position;
  logic [UPDATE_LANES-1:0] update_valid;
  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] update_index;
  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0] update_data;

  // Input registers (E1, ring at E4)
  veq_slice_inputs u_inputs (
    .clk              (rx_clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_prev         (smp_prev),
    .ring_in_sum      (ring_in_sum),
    .ring_in_carry    (ring_in_carry),
    .cap_start        (cap_start),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_word      (cap_rd_word),
    .cap_rd_pos       (cap_rd_pos),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .upd_data         (upd_data),
    .reset            (reset),
    .sample_valid     (sample_valid),
    .samples          (samples),
    .previous_samples (previous_samples),
    .ring_sum         (ring_sum),
    .ring_carry       (ring_carry),
    .capture_start    (capture_start),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .read_position    (read_position),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .update_data      (update_data)
  );

  logic [12*TABLE_WIDTH-1:0] table_entries;
  logic [CORRECTION_WIDTH-1:0] correction;
  logic [3*LEVEL_WIDTH-1:0] thresholds;
  logic [4*LEVEL_WIDTH-1:0] levels;
  logic [PAIRS*16*PAIR_WIDTH-1:0] pair_entries;

  // Live tables
  veq_slice_live u_live (
    .clk           (rx_clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .update_valid  (update_valid),
    .update_index  (update_index),
    .update_data   (update_data),
    .table_entries (table_entries),
    .correction    (correction),
    .thresholds    (thresholds),
    .levels        (levels),
    .pair_entries  (pair_entries)
  );

  // Samples from the previous slice's last positions to this slice's last. Those
  // before the previous slice's position 16 serve only through their symbols.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [(NP+SLICE_POSITIONS)*X-1:0] window;
  /* verilator lint_on UNUSEDSIGNAL */

  assign window = {samples, previous_samples};

  // Delay the own samples to the error stage (E2 to E7)
  logic [OWN-1:0] delayed [2:7];

  always_ff @(posedge rx_clk) begin
    delayed[2] <= samples;
    for (int e = 3; e <= 7; e++) delayed[e] <= delayed[e-1];
  end

  // Filter sums (E2 to E6)
  logic [SUM_WIDTH-1:0] filter_sums [SLICE_POSITIONS];

  for (genvar m = 0; m < SLICE_POSITIONS; m++) begin : position
    localparam int GROUPS = (m >= 6) ? 3 : (m >= 3) ? 2 : 1;
    logic [GROUPS*3*X-1:0] group_samples;
    logic [SPAN*2-1:0] symbols;
    logic [GROUPS*X-1:0] leads;
    logic [2*SUM_WIDTH-1:0] ring_rows;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      for (genvar k = 0; k < 3; k++) begin : sample
        assign group_samples[(3*g+k)*X +: X] = window[(NP+m-3*g-k)*X +: X];
      end
      assign leads[g*X +: X] = delayed[2][(m-3*g)*X +: X];
    end

    for (genvar k = 0; k < SPAN; k++) begin : symbol
      assign symbols[2*k +: 2] = window[(NP+m-k)*X+X-2 +: 2];
    end

    if (m < RING_POSITIONS) begin : ring
      assign ring_rows = {ring_carry[m*SUM_WIDTH +: SUM_WIDTH], ring_sum[m*SUM_WIDTH +: SUM_WIDTH]};
    end else begin : no_ring
      assign ring_rows = '0;
    end

    veq_slice_position #(
      .POSITION (m)
    ) u_position (
      .clk           (rx_clk),
      .group_samples (group_samples),
      .symbols       (symbols),
      .leads         (leads),
      .table_entries (table_entries[0 +: GROUPS*4*TABLE_WIDTH]),
      .correction    (correction),
      .pair_entries  (pair_entries),
      .ring_rows     (ring_rows),
      .filter_sum    (filter_sums[m])
    );
  end

  // Partial sums for the next slice (E2, E3)
  for (genvar m = 0; m < RING_POSITIONS; m++) begin : ring
    localparam int GROUPS = (m < 3) ? 2 : 1;
    localparam int FIRST = 3 - GROUPS;
    logic [GROUPS*3*X-1:0] group_samples;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      for (genvar k = 0; k < 3; k++) begin : sample
        assign group_samples[(3*g+k)*X +: X] = samples[(SLICE_POSITIONS+m-3*(FIRST+g)-k)*X +: X];
      end
    end

    veq_slice_ring #(
      .POSITION (m)
    ) u_ring (
      .clk           (rx_clk),
      .group_samples (group_samples),
      .table_entries (table_entries[FIRST*4*TABLE_WIDTH +: GROUPS*4*TABLE_WIDTH]),
      .ring_sum      (ring_out_sum[m*SUM_WIDTH +: SUM_WIDTH]),
      .ring_carry    (ring_out_carry[m*SUM_WIDTH +: SUM_WIDTH])
    );
  end

  // Decisions and errors (E7)
  logic [1:0] decisions [SLICE_POSITIONS];
  logic [ERROR_WIDTH-1:0] errors [SLICE_POSITIONS];
  logic [SLICE_POSITIONS*CAPTURE_FIELD_WIDTH-1:0] fields;

  for (genvar m = 0; m < SLICE_POSITIONS; m++) begin : decide
    veq_slice_decide u_decide (
      .clk        (rx_clk),
      .filter_sum (filter_sums[m]),
      .thresholds (thresholds),
      .levels     (levels),
      .decision   (decisions[m]),
      .error      (errors[m])
    );
    assign fields[m*CAPTURE_FIELD_WIDTH +: CAPTURE_FIELD_WIDTH] = {delayed[7][m*X +: X], decisions[m], errors[m]};
  end

  // Output registers (E8)
  logic [7:2] valid;

  always_ff @(posedge rx_clk) begin
    if (reset) begin
      valid <= '0;
      dec_valid <= 1'b0;
    end else begin
      valid <= {valid[6:2], sample_valid};
      dec_valid <= valid[7];
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int m = 0; m < SLICE_POSITIONS; m++) dec_data[2*m +: 2] <= decisions[m];
  end

  // Capture, written at E8
  veq_slice_capture u_capture (
    .clk           (rx_clk),
    .reset         (reset),
    .start         (capture_start),
    .fields        (fields),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .read_position (read_position),
    .busy          (cap_busy),
    .read_valid    (cap_rd_valid),
    .read_data     (cap_rd_data)
  );

endmodule
