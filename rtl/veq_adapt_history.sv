// Capture history
module veq_adapt_history
  import veq_pkg::*;
#(
  localparam int TAPS = 9
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                pass_start,
  input  logic                                accept,
  input  logic                                data_valid,
  // The decision bits are not used by the update
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CAPTURE_FIELD_WIDTH-1:0]      data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                position_valid,
  output logic                                position_last,
  output logic [TAPS-1:0][SAMPLE_WIDTH-1:0]   samples,
  output logic [ERROR_WIDTH-1:0]              error
);

  localparam logic [12:0] LAST_POSITION = 13'd4607;

  logic        arrive;
  logic [12:0] count;

  assign arrive = accept & data_valid;

  // Shift in the newest sample, the oldest at the top
  always_ff @(posedge clk) begin
    if (arrive) begin
      samples <= {samples[TAPS-2:0], data[CAPTURE_FIELD_WIDTH-1:CAPTURE_FIELD_WIDTH-SAMPLE_WIDTH]};
      error <= data[ERROR_WIDTH-1:0];
    end
  end

  // Count positions, the first eight only fill the history
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      count <= '0;
    end else if (arrive) begin
      count <= count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
      position_last <= 1'b0;
    end else begin
      position_valid <= arrive & (count >= 13'(TAPS - 1));
      position_last <= arrive & (count == LAST_POSITION);
    end
  end

endmodule
