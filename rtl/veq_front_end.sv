// ADC capture and trim

module veq_front_end
  import veq_pkg::*;
(
  input  logic                                  rx_clk,
  input  logic                                  rst_n,
  input  logic [POSITIONS*RAW_WIDTH-1:0]        dout,
  input  logic [POSITIONS*OFFSET_WIDTH-1:0]     offset,
  input  logic [POSITIONS*GAIN_WIDTH-1:0]       gain,
  output logic                                  sample_valid,
  output logic [POSITIONS*SAMPLE_WIDTH-1:0]     sample
);

  localparam int DIFFERENCE_WIDTH = 8;
  localparam int PRODUCT_WIDTH = 16;
  localparam int HALF_WIDTH = 12;
  localparam int ROWS = 4;
  localparam int ROW_WIDTH = 8;
  localparam logic [PRODUCT_WIDTH-1:0] ROUND_LESS_BIAS = 16'h8100;

  logic [POSITIONS*RAW_WIDTH-1:0] capture;
  logic [POSITIONS*RAW_WIDTH-1:0] retime;
  logic                           retime_valid;
  logic                           difference_valid;
  logic                           product_valid;

  // Capture the ADC outputs in the middle of their eye
  always_ff @(negedge rx_clk) begin
    capture <= dout;
  end

  // Retime to the rising edge and start the valid bit
  always_ff @(posedge rx_clk) begin
    retime <= capture;
  end

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      retime_valid <= 1'b0;
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      retime_valid <= 1'b1;
      difference_valid <= retime_valid;
      product_valid <= difference_valid;
      sample_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < POSITIONS; k++) begin : gen_trim
    logic        [RAW_WIDTH-1:0]        raw;
    logic signed [OFFSET_WIDTH-1:0]     offset_k;
    logic        [GAIN_WIDTH-1:0]       gain_k;
    logic signed [DIFFERENCE_WIDTH-1:0] centred;
    logic signed [DIFFERENCE_WIDTH-1:0] difference;
    logic        [ROW_WIDTH-1:0]        row_low [ROWS];
    logic        [ROW_WIDTH-1:0]        row_high [ROWS];
    logic        [HALF_WIDTH-1:0]       product_low;
    logic        [HALF_WIDTH-1:0]       product_high;
    logic signed [7:0]                  scaled;
    logic signed [SAMPLE_WIDTH-1:0]     clamped;

    assign raw = retime[k*RAW_WIDTH +: RAW_WIDTH];
    assign offset_k = offset[k*OFFSET_WIDTH +: OFFSET_WIDTH];
    assign gain_k = gain[k*GAIN_WIDTH +: GAIN_WIDTH];

    // Stage 1: remove mid-scale and offset
    assign centred = $signed({1'b0, raw}) - 8'sd64;

    always_ff @(posedge rx_clk) begin
      difference <= centred - DIFFERENCE_WIDTH'(offset_k);
    end

    // Stage 2: one row of d for each bit of GAIN. The sign bit of d goes in
    // inverted, which adds 128 to every row and keeps the rows unsigned, so
    // each half is held 1920 high and stage 3 takes the bias off.
    for (genvar i = 0; i < ROWS; i++) begin : gen_row
      assign row_low[i] = {~(gain_k[i] & difference[7]), {7{gain_k[i]}} & difference[6:0]};
      assign row_high[i] = {~(gain_k[ROWS+i] & difference[7]), {7{gain_k[ROWS+i]}} & difference[6:0]};
    end

    always_ff @(posedge rx_clk) begin
      product_low <= HALF_WIDTH'(row_low[0])
                   + HALF_WIDTH'({row_low[1], 1'b0})
                   + HALF_WIDTH'({row_low[2], 2'b0})
                   + HALF_WIDTH'({row_low[3], 3'b0});
      product_high <= HALF_WIDTH'(row_high[0])
                    + HALF_WIDTH'({row_high[1], 1'b0})
                    + HALF_WIDTH'({row_high[2], 2'b0})
                    + HALF_WIDTH'({row_high[3], 3'b0});
    end

    // Stage 3: add the halves, round half up and saturate. The constant is
    // the rounding 128 less the rows' bias of 17 x 1920, modulo 2^16.
    assign scaled = 8'(({product_high, 4'd0} + PRODUCT_WIDTH'(product_low) + ROUND_LESS_BIAS) >> 8);

    always_comb begin
      if (scaled > 8'sd31) begin
        clamped = 6'sd31;
      end else if (scaled < -8'sd32) begin
        clamped = -6'sd32;
      end else begin
        clamped = scaled[SAMPLE_WIDTH-1:0];
      end
    end

    always_ff @(posedge rx_clk) begin
      sample[k*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= clamped;
    end
  end

endmodule
