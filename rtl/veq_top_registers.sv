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
  localparam int          BANK_SIZE = 16;
  localparam int          BANKS = (POSITIONS + BANK_SIZE - 1) / BANK_SIZE;

  logic                    id_hit;
  logic [POSITIONS-1:0]    offset_hit;
  logic [POSITIONS-1:0]    gain_hit;
  logic [OFFSET_WIDTH-1:0] offset_entry [BANKS][BANK_SIZE];
  logic [GAIN_WIDTH-1:0]   gain_entry [BANKS][BANK_SIZE];
  logic [BANKS-1:0]        offset_bank_hit;
  logic [BANKS-1:0]        gain_bank_hit;
  logic                    id_selected;
  logic [BANKS-1:0]        offset_bank_selected;
  logic [BANKS-1:0]        gain_bank_selected;
  logic [OFFSET_WIDTH-1:0] offset_picked [BANKS];
  logic [GAIN_WIDTH-1:0]   gain_picked [BANKS];

  // Decode the word address
  assign id_hit = word == 14'd0;

  for (genvar k = 0; k < POSITIONS; k++) begin : gen_decode
    assign offset_hit[k] = word == OFFSET_WORD + 14'(k);
    assign gain_hit[k] = word == GAIN_WORD + 14'(k);
  end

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

  // Group the registers in banks of 16 words, the last one short. Both bases
  // are multiples of 16, so word[3:0] is the entry within its bank.
  for (genvar j = 0; j < BANKS; j++) begin : gen_bank
    localparam int FIRST = BANK_SIZE * j;
    localparam int COUNT = (POSITIONS - FIRST < BANK_SIZE) ? POSITIONS - FIRST : BANK_SIZE;

    for (genvar i = 0; i < BANK_SIZE; i++) begin : gen_entry
      if (i < COUNT) begin : gen_used
        assign offset_entry[j][i] = offset[(FIRST+i)*OFFSET_WIDTH +: OFFSET_WIDTH];
        assign gain_entry[j][i] = gain[(FIRST+i)*GAIN_WIDTH +: GAIN_WIDTH];
      end else begin : gen_unused
        assign offset_entry[j][i] = '0;
        assign gain_entry[j][i] = '0;
      end
    end

    assign offset_bank_hit[j] = |offset_hit[FIRST +: COUNT];
    assign gain_bank_hit[j] = |gain_hit[FIRST +: COUNT];
  end

  // Pick the entry of each bank and register the bank decode. The answer
  // comes a cycle after the word, and the rx half waits for it.
  always_ff @(posedge rx_clk) begin
    id_selected <= id_hit;
    offset_bank_selected <= offset_bank_hit;
    gain_bank_selected <= gain_bank_hit;
    for (int j = 0; j < BANKS; j++) begin
      offset_picked[j] <= offset_entry[j][word[3:0]];
      gain_picked[j] <= gain_entry[j][word[3:0]];
    end
  end

  // Select the bank, offsets sign-extended
  assign hit = id_selected | (|offset_bank_selected) | (|gain_bank_selected);
  assign read_only = id_selected;

  always_comb begin
    read_data = id_selected ? ID_VALUE : 32'd0;
    for (int j = 0; j < BANKS; j++) begin
      read_data = read_data
                | ({32{offset_bank_selected[j]}} & 32'($signed(offset_picked[j])))
                | ({32{gain_bank_selected[j]}} & 32'(gain_picked[j]));
    end
  end

endmodule
