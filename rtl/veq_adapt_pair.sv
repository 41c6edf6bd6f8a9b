// Pair master banks and their LMS update
module veq_adapt_pair
  import veq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               position_valid,
  input  logic [SPAN-1:0][1:0]               symbols,
  input  logic [ERROR_WIDTH-1:0]             error,
  input  logic [3:0]                         mu,
  input  logic                               clear_write,
  input  logic [4:0]                         clear_address,
  input  logic                               pair_read,
  input  logic                               pair_write,
  input  logic [2:0]                         pair_bank,
  input  logic [4:0]                         pair_word,
  input  logic [MASTER_WIDTH-1:0]            pair_data,
  input  logic [BANKS-1:0]                   broadcast_read,
  input  logic [BANKS-1:0][4:0]              broadcast_address,
  output logic [BANKS-1:0][MASTER_WIDTH-1:0] bank_data
);

  localparam int STEP_WIDTH = ERROR_WIDTH + 15;
  localparam int SUM_BITS = MASTER_WIDTH + 1;
  localparam int WORD_WIDTH = 46;
  localparam logic [MASTER_WIDTH-1:0] MASTER_MAX = {1'b0, {(MASTER_WIDTH-1){1'b1}}};
  localparam logic [MASTER_WIDTH-1:0] MASTER_MIN = {1'b1, {(MASTER_WIDTH-1){1'b0}}};

  // Entry address of every pair at the newest position
  logic [PAIRS-1:0][3:0] entry_now;

  for (genvar j = 1; j < SPAN; j++) begin : g_late
    for (genvar i = 0; i < j; i++) begin : g_early
      assign entry_now[j * (j - 1) / 2 + i] = {symbols[i], symbols[j]};
    end
  end

  // Position stages
  logic                  stage2;
  logic                  stage3;
  logic [STEP_WIDTH-1:0] step_held;
  logic [STEP_WIDTH-1:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage2 <= position_valid;
      stage3 <= stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (position_valid) begin
      step_held <= {{(STEP_WIDTH-ERROR_WIDTH){error[ERROR_WIDTH-1]}}, error} << mu;
    end
  end

  // Hold the step for both update cycles of the position
  always_ff @(posedge clk) begin
    if (stage3) begin
      step <= step_held;
    end
  end

  // Eight banks, each read by at most one pair in each cycle of a position
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int EARLY = bank_owner(b, 0);
    localparam int LATE = bank_owner(b, 1);

    logic                    host_read;
    logic                    host_write;
    logic                    pass_early;
    logic                    pass_late;
    logic [4:0]              early_word;
    logic [4:0]              late_word;
    logic                    read_enable;
    logic                    read_pass;
    logic [4:0]              read_address;
    // Bits 45:24 are always written as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORD_WIDTH-1:0]   read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                    hit_update;
    logic                    hit_write;
    logic                    take_forward;
    logic [MASTER_WIDTH-1:0] forward_value;
    logic                    data_load;
    logic                    data_pass;
    logic [4:0]              data_address;
    logic [MASTER_WIDTH-1:0] data_word;
    logic                    update;
    logic [4:0]              update_address;
    logic [SUM_BITS-1:0]     difference;
    logic [MASTER_WIDTH-1:0] updated;
    logic                    write_enable;
    logic [4:0]              write_address;
    logic [MASTER_WIDTH-1:0] write_word;

    assign host_read = pair_read && pair_bank == 3'(b);
    assign host_write = pair_write && pair_bank == 3'(b);

    if (EARLY >= 0) begin : g_first_cycle
      assign pass_early = position_valid && entry_bank(EARLY, entry_now[EARLY]) == 3'(b);
      assign early_word = entry_word(EARLY, entry_now[EARLY]);
    end else begin : g_no_first_cycle
      assign pass_early = 1'b0;
      assign early_word = '0;
    end

    // Second-cycle pairs take the entry one cycle after position_valid, because the
    // history holds its samples for the two cycles of a position.
    if (LATE >= 0) begin : g_second_cycle
      assign pass_late = stage2 && entry_bank(LATE, entry_now[LATE]) == 3'(b);
      assign late_word = entry_word(LATE, entry_now[LATE]);
    end else begin : g_no_second_cycle
      assign pass_late = 1'b0;
      assign late_word = '0;
    end

    // Read stage
    always_ff @(posedge clk) begin
      if (reset) begin
        read_enable <= 1'b0;
        read_pass <= 1'b0;
      end else begin
        read_enable <= pass_early | pass_late | host_read | broadcast_read[b];
        read_pass <= pass_early | pass_late;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_early) begin
        read_address <= early_word;
      end else if (pass_late) begin
        read_address <= late_word;
      end else if (host_read) begin
        read_address <= pair_word;
      end else if (broadcast_read[b]) begin
        read_address <= broadcast_address[b];
      end
    end

    veq_coef_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    ({{(WORD_WIDTH-MASTER_WIDTH){1'b0}}, write_word})
    );

    // Take the newest value of a word still in flight. The macro read misses the
    // write stage, which lands at the edge of the read and leaves the old word,
    // and the update stage, which lands one edge later.
    assign hit_update = update && update_address == read_address;
    assign hit_write = write_enable && write_address == read_address;

    always_ff @(posedge clk) begin
      take_forward <= hit_update | hit_write;
    end

    always_ff @(posedge clk) begin
      if (hit_update) begin
        forward_value <= updated;
      end else if (hit_write) begin
        forward_value <= write_word;
      end
    end

    // Macro output stage
    always_ff @(posedge clk) begin
      if (reset) begin
        data_load <= 1'b0;
        data_pass <= 1'b0;
      end else begin
        data_load <= read_enable;
        data_pass <= read_pass;
      end
    end

    always_ff @(posedge clk) begin
      data_address <= read_address;
    end

    always_ff @(posedge clk) begin
      if (data_load) begin
        data_word <= take_forward ? forward_value : read_word[MASTER_WIDTH-1:0];
      end
    end

    // Update stage
    always_ff @(posedge clk) begin
      if (reset) begin
        update <= 1'b0;
      end else begin
        update <= data_pass;
      end
    end

    always_ff @(posedge clk) begin
      update_address <= data_address;
    end

    assign difference = {data_word[MASTER_WIDTH-1], data_word}
                        - {{(SUM_BITS-STEP_WIDTH){step[STEP_WIDTH-1]}}, step};

    always_comb begin
      if (difference[SUM_BITS-1] == difference[SUM_BITS-2]) begin
        updated = difference[MASTER_WIDTH-1:0];
      end else if (difference[SUM_BITS-1]) begin
        updated = MASTER_MIN;
      end else begin
        updated = MASTER_MAX;
      end
    end

    // Write stage
    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= update | clear_write | host_write;
      end
    end

    always_ff @(posedge clk) begin
      if (update) begin
        write_address <= update_address;
        write_word <= updated;
      end else if (clear_write) begin
        write_address <= clear_address;
        write_word <= '0;
      end else if (host_write) begin
        write_address <= pair_word;
        write_word <= pair_data;
      end
    end

    assign bank_data[b] = data_word;
  end

endmodule
