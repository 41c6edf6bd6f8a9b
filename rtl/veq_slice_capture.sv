// Capture control and reads
module veq_slice_capture
  import veq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          start,
  input  logic [SLICE_POSITIONS*CAPTURE_FIELD_WIDTH-1:0] fields,
  input  logic                                          read_enable,
  input  logic [5:0]                                    read_word,
  input  logic [4:0]                                    read_position,
  output logic                                          busy,
  output logic                                          read_valid,
  output logic [CAPTURE_FIELD_WIDTH-1:0]                read_data
);

  localparam int WORD_WIDTH = 256;

  logic running;
  logic finishing;
  logic [5:0] address;
  logic write;
  logic [5:0] write_address;

  // Write 64 words, word 0 in the cycle of the start
  assign write = start | running;
  assign write_address = start ? 6'd0 : address;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else begin
      running <= start | (running && address != 6'd63);
      finishing <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) address <= write_address + 6'd1;
  end

  assign busy = start | finishing;

  // The four top bits of a word are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic pending;
  logic [4:0] pending_position;

  // A read that meets a write is dropped and still answered, so that no request waits for ever
  veq_capture_ram u_ram (
    .clk        (clk),
    .enable     (write | read_enable),
    .write      (write),
    .address    (write ? write_address : read_word),
    .write_data ({{(WORD_WIDTH - SLICE_POSITIONS * CAPTURE_FIELD_WIDTH){1'b0}}, fields}),
    .read_data  (word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      pending <= read_enable;
      read_valid <= pending;
    end
  end

  always_ff @(posedge clk) pending_position <= read_position;

  // Select the position field
  logic [CAPTURE_FIELD_WIDTH-1:0] field;

  always_comb begin
    field = '0;
    for (int m = 0; m < SLICE_POSITIONS; m++) begin
      if (pending_position == 5'(m)) field = word[m*CAPTURE_FIELD_WIDTH +: CAPTURE_FIELD_WIDTH];
    end
  end

  always_ff @(posedge clk) read_data <= field;

endmodule
