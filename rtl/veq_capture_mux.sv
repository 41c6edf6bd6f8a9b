// Capture control and read multiplexer

module veq_capture_mux
  import veq_pkg::*;
(
  input  logic                                      rx_clk,
  input  logic                                      rst_n,

  // Adaptation side
  input  logic                                      adapt_start,
  output logic                                      adapt_busy,
  input  logic                                      adapt_rd_en,
  input  logic [1:0]                                adapt_rd_slice,
  input  logic [5:0]                                adapt_rd_word,
  input  logic [4:0]                                adapt_rd_pos,
  output logic                                      adapt_rd_valid,
  output logic [CAPTURE_FIELD_WIDTH-1:0]            adapt_rd_data,

  // Slice side
  output logic                                      slice_start,
  input  logic [SLICES-1:0]                         slice_busy,
  output logic [SLICES-1:0]                         slice_rd_en,
  output logic [5:0]                                slice_rd_word,
  output logic [4:0]                                slice_rd_pos,
  input  logic [SLICES-1:0]                         slice_rd_valid,
  input  logic [SLICES-1:0][CAPTURE_FIELD_WIDTH-1:0] slice_rd_data
);

  logic [CAPTURE_FIELD_WIDTH-1:0] selected;

  // Start and busy, one register each way
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      slice_start <= 1'b0;
      adapt_busy <= 1'b0;
    end else begin
      slice_start <= adapt_start;
      adapt_busy <= |slice_busy;
    end
  end

  // Register the read request with the slice decoded
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      slice_rd_en <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_rd_en[s] <= adapt_rd_en && (adapt_rd_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    slice_rd_word <= adapt_rd_word;
    slice_rd_pos <= adapt_rd_pos;
  end

  // Select the answering slice, at most one a cycle
  always_comb begin
    selected = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (slice_rd_data[s] & {CAPTURE_FIELD_WIDTH{slice_rd_valid[s]}});
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      adapt_rd_valid <= 1'b0;
    end else begin
      adapt_rd_valid <= |slice_rd_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    adapt_rd_data <= selected;
  end

endmodule
