// Slice input registers
module veq_slice_inputs
  import veq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       smp_valid,
  input  logic [SLICE_POSITIONS*SAMPLE_WIDTH-1:0]    smp_data,
  input  logic [PREV_SAMPLES*SAMPLE_WIDTH-1:0]       smp_prev,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_in_sum,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_in_carry,
  input  logic                                       cap_start,
  input  logic                                       cap_rd_en,
  input  logic [5:0]                                 cap_rd_word,
  input  logic [4:0]                                 cap_rd_pos,
  input  logic [UPDATE_LANES-1:0]                    upd_valid,
  input  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] upd_index,
  input  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]  upd_data,
  output logic                                       reset,
  output logic                                       sample_valid,
  output logic [SLICE_POSITIONS*SAMPLE_WIDTH-1:0]    samples,
  output logic [PREV_SAMPLES*SAMPLE_WIDTH-1:0]       previous_samples,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_sum,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]        ring_carry,
  output logic                                       capture_start,
  output logic                                       read_enable,
  output logic [5:0]                                 read_word,
  output logic [4:0]                                 read_position,
  output logic [UPDATE_LANES-1:0]                    update_valid,
  output logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0] update_index,
  output logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]  update_data
);

  logic reset_n;

  // Register the reset next to its pin
  always_ff @(posedge clk) reset_n <= rst_n;

  assign reset = ~reset_n;

  // Register the control pins, cleared in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      capture_start <= 1'b0;
      read_enable <= 1'b0;
      update_valid <= '0;
    end else begin
      sample_valid <= smp_valid;
      capture_start <= cap_start;
      read_enable <= cap_rd_en;
      update_valid <= upd_valid;
    end
  end

  // Register the data pins
  always_ff @(posedge clk) begin
    samples <= smp_data;
    previous_samples <= smp_prev;
    ring_sum <= ring_in_sum;
    ring_carry <= ring_in_carry;
    read_word <= cap_rd_word;
    read_position <= cap_rd_pos;
    update_index <= upd_index;
    update_data <= upd_data;
  end

endmodule
