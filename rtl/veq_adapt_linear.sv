// Linear master taps and their LMS update
module veq_adapt_linear
  import veq_pkg::*;
#(
  localparam int TAPS = 9
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                position_valid,
  input  logic [TAPS-1:0][SAMPLE_WIDTH-1:0]   samples,
  input  logic [ERROR_WIDTH-1:0]              error,
  input  logic [3:0]                          mu,
  input  logic                                tap_write,
  input  logic [3:0]                          tap_index,
  input  logic [MASTER_WIDTH-1:0]             tap_data,
  output logic [TAPS-1:0][MASTER_WIDTH-1:0]   taps
);

  localparam int PRODUCT_WIDTH = ERROR_WIDTH + SAMPLE_WIDTH;
  localparam int STEP_WIDTH = PRODUCT_WIDTH + 15;
  localparam int SUM_WIDTH_LMS = STEP_WIDTH + 1;
  localparam logic [MASTER_WIDTH-1:0] MASTER_MAX = {1'b0, {(MASTER_WIDTH-1){1'b1}}};
  localparam logic [MASTER_WIDTH-1:0] MASTER_MIN = {1'b1, {(MASTER_WIDTH-1){1'b0}}};
  localparam logic [MASTER_WIDTH-1:0] TAP0_RESET = MASTER_WIDTH'(128 << 14);

  logic stage2;
  logic stage3;
  logic stage4;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
    end else begin
      stage2 <= position_valid;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  // Spread each update over four stages: product, shift, subtract, clamp
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product;
  logic [TAPS-1:0][STEP_WIDTH-1:0]    step;
  logic [TAPS-1:0][SUM_WIDTH_LMS-1:0] difference;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [PRODUCT_WIDTH-1:0] error_wide;
    logic signed [PRODUCT_WIDTH-1:0] sample_wide;

    assign error_wide = {{SAMPLE_WIDTH{error[ERROR_WIDTH-1]}}, error};
    assign sample_wide = {{ERROR_WIDTH{samples[k][SAMPLE_WIDTH-1]}}, samples[k]};

    always_ff @(posedge clk) begin
      if (position_valid) begin
        product[k] <= error_wide * sample_wide;
      end
    end

    always_ff @(posedge clk) begin
      if (stage2) begin
        step[k] <= {{(STEP_WIDTH-PRODUCT_WIDTH){product[k][PRODUCT_WIDTH-1]}}, product[k]} << mu;
      end
    end

    always_ff @(posedge clk) begin
      if (stage3) begin
        difference[k] <= {{(SUM_WIDTH_LMS-MASTER_WIDTH){taps[k][MASTER_WIDTH-1]}}, taps[k]}
                         - {step[k][STEP_WIDTH-1], step[k]};
      end
    end
  end

  // Master taps on a gated clock
  logic tap_load;
  logic tap_clk;

  assign tap_load = reset | stage4 | tap_write;

  veq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_master
    logic [SUM_WIDTH_LMS-MASTER_WIDTH:0] top_bits;
    logic [MASTER_WIDTH-1:0]             clamped;

    assign top_bits = difference[k][SUM_WIDTH_LMS-1:MASTER_WIDTH-1];

    always_comb begin
      if (&top_bits || ~|top_bits) begin
        clamped = difference[k][MASTER_WIDTH-1:0];
      end else if (top_bits[SUM_WIDTH_LMS-MASTER_WIDTH]) begin
        clamped = MASTER_MIN;
      end else begin
        clamped = MASTER_MAX;
      end
    end

    always_ff @(posedge tap_clk) begin
      if (reset) begin
        taps[k] <= (k == 0) ? TAP0_RESET : '0;
      end else if (stage4) begin
        taps[k] <= clamped;
      end else if (tap_write && tap_index == 4'(k)) begin
        taps[k] <= tap_data;
      end
    end
  end

endmodule
