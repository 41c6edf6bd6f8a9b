// Slice stand-in for the top's unit testbench

module veq_slice
  import veq_pkg::*;
(
  input  logic                                        rx_clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic [SLICE_CHAINS-1:0]                     scan_in,
  output logic [SLICE_CHAINS-1:0]                     scan_out,
  input  logic                                        smp_valid,
  input  logic [SLICE_POSITIONS*SAMPLE_WIDTH-1:0]     smp_data,
  input  logic [PREV_SAMPLES*SAMPLE_WIDTH-1:0]        smp_prev,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]         ring_in_sum,
  input  logic [RING_POSITIONS*SUM_WIDTH-1:0]         ring_in_carry,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]         ring_out_sum,
  output logic [RING_POSITIONS*SUM_WIDTH-1:0]         ring_out_carry,
  output logic                                        dec_valid,
  output logic [2*SLICE_POSITIONS-1:0]                dec_data,
  input  logic                                        cap_start,
  output logic                                        cap_busy,
  input  logic                                        cap_rd_en,
  input  logic [5:0]                                  cap_rd_word,
  input  logic [4:0]                                  cap_rd_pos,
  output logic                                        cap_rd_valid,
  output logic [CAPTURE_FIELD_WIDTH-1:0]              cap_rd_data,
  input  logic [UPDATE_LANES-1:0]                     upd_valid,
  input  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]  upd_index,
  input  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]   upd_data
);

  // Eight stages, as the slice has from smp_data to dec_data
  localparam int STAGES = 8;

  logic [2*SLICE_POSITIONS-1:0] decision;
  logic [STAGES-1:0]            valid_pipe;
  logic [2*SLICE_POSITIONS-1:0] data_pipe [STAGES];
  logic                         reset_n;

  // Decide as the reset filter does: level from the sample, Gray coded
  for (genvar m = 0; m < SLICE_POSITIONS; m++) begin : gen_decide
    assign decision[2*m+1] = ~smp_data[6*m+5];
    assign decision[2*m] = ~smp_data[6*m+5] ^ smp_data[6*m+4];
  end

  always_ff @(posedge rx_clk) begin
    reset_n <= rst_n;
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], smp_valid};
    end
    data_pipe[0] <= decision;
    for (int i = 1; i < STAGES; i++) begin
      data_pipe[i] <= data_pipe[i-1];
    end
  end

  assign dec_valid = valid_pipe[STAGES-1];
  assign dec_data = data_pipe[STAGES-1];

  assign scan_out = scan_in;
  assign ring_out_sum = '0;
  assign ring_out_carry = '0;
  assign cap_busy = 1'b0;
  assign cap_rd_valid = 1'b0;
  assign cap_rd_data = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, smp_data, smp_prev, ring_in_sum, ring_in_carry, cap_start, cap_rd_en,
                           cap_rd_word, cap_rd_pos, upd_valid, upd_index, upd_data};

endmodule
