// Identification and trim registers

module veq_top_registers
  import veq_pkg::*;
(
  input  logic                              rx_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [13:0]                       word,
  input  logic [GAIN_WIDTH-1:0]             write_data,
  input  logic                              write,
  output logic                              hit,
  output logic                              read_only,
  output logic [31:0]                       read_data,
  output logic [POSITIONS*OFFSET_WIDTH-1:0] offset,
  output logic [POSITIONS*GAIN_WIDTH-1:0]   gain
);

  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h01};
  localparam logic [13:0] OFFSET_WORD = 14'h0040;
  localparam logic [13:0] GAIN_WORD = 14'h00c0;
  localparam logic [7:0]  GAIN_RESET = 8'd128;

  logic                 id_hit;
  logic [POSITIONS-1:0] offset_hit;
  logic [POSITIONS-1:0] gain_hit;

  // Decode the word address
  assign id_hit = word == 14'd0;

  for (genvar k = 0; k < POSITIONS; k++) begin : gen_decode
    assign offset_hit[k] = word == OFFSET_WORD + 14'(k);
    assign gain_hit[k] = word == GAIN_WORD + 14'(k);
  end

  assign hit = id_hit | (|offset_hit) | (|gain_hit);
  assign read_only = id_hit;

  // Hold each register behind its own clock gate, open for a write or reset
  for (genvar k = 0; k < POSITIONS; k++) begin : gen_trim
    logic                    offset_clock;
    logic                    gain_clock;
    logic [OFFSET_WIDTH-1:0] offset_k;
    logic [GAIN_WIDTH-1:0]   gain_k;

    veq_clock_gate u_offset_gate (
      .clk         (rx_clk),
      .enable      ((write && offset_hit[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clock)
    );

    veq_clock_gate u_gain_gate (
      .clk         (rx_clk),
      .enable      ((write && gain_hit[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gain_clock)
    );

    always_ff @(posedge offset_clock) begin
      if (!rst_n) begin
        offset_k <= '0;
      end else begin
        offset_k <= write_data[OFFSET_WIDTH-1:0];
      end
    end

    always_ff @(posedge gain_clock) begin
      if (!rst_n) begin
        gain_k <= GAIN_RESET;
      end else begin
        gain_k <= write_data;
      end
    end

    assign offset[k*OFFSET_WIDTH +: OFFSET_WIDTH] = offset_k;
    assign gain[k*GAIN_WIDTH +: GAIN_WIDTH] = gain_k;
  end

  // Read back, offsets sign-extended
  always_comb begin
    read_data = id_hit ? ID_VALUE : 32'd0;
    for (int k = 0; k < POSITIONS; k++) begin
      read_data = read_data
                | ({32{offset_hit[k]}} & 32'($signed(offset[k*OFFSET_WIDTH +: OFFSET_WIDTH])))
                | ({32{gain_hit[k]}} & 32'(gain[k*GAIN_WIDTH +: GAIN_WIDTH]));
    end
  end

endmodule
