// Pair master banks and their LMS update
module veq_adapt_pair
  import veq_pkg::*;
#(
  localparam int BANKS = (PAIRS < 8) ? PAIRS : 8
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               pass_start,
  input  logic                               position_valid,
  input  logic [SPAN-1:0][1:0]               symbols,
  input  logic [ERROR_WIDTH-1:0]             error,
  input  logic [3:0]                         mu,
  input  logic                               clear_write,
  input  logic [4:0]                         clear_address,
  input  logic                               pair_read,
  input  logic                               pair_write,
  input  logic [3:0]                         pair_index,
  input  logic [3:0]                         pair_entry,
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

  // Hold the step for both update slots of the position
  always_ff @(posedge clk) begin
    if (stage3) begin
      step <= step_held;
    end
  end

  // One bank per group of pairs p and p + 8
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam bit HAS_HIGH = b + 8 < PAIRS;

    logic                    host_read;
    logic                    host_write;
    logic                    pass_low;
    logic                    pass_high;
    logic [3:0]              high_entry;
    logic                    read_enable;
    logic                    read_pass;
    logic [4:0]              read_address;
    // Bits 45:24 are always written as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORD_WIDTH-1:0]   read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                    data_load;
    logic                    data_pass;
    logic [4:0]              data_address;
    logic                    hit_low;
    logic                    hit_high;
    logic                    update;
    logic [4:0]              update_address;
    logic                    take_low;
    logic                    take_high;
    logic [MASTER_WIDTH-1:0] data_word;
    logic [MASTER_WIDTH-1:0] old_value;
    logic [SUM_BITS-1:0]     difference;
    logic [MASTER_WIDTH-1:0] updated;
    logic [1:0]              forward_valid;
    logic [1:0][3:0]         forward_entry;
    logic [1:0][MASTER_WIDTH-1:0] forward_value;
    logic                    write_enable;
    logic [4:0]              write_address;
    logic [MASTER_WIDTH-1:0] write_word;

    assign host_read = pair_read && pair_index[2:0] == 3'(b);
    assign host_write = pair_write && pair_index[2:0] == 3'(b);
    assign pass_low = position_valid;

    if (HAS_HIGH) begin : g_high
      assign pass_high = stage2;

      always_ff @(posedge clk) begin
        if (position_valid) begin
          high_entry <= entry_now[b + 8];
        end
      end
    end else begin : g_no_high
      assign pass_high = 1'b0;
      assign high_entry = '0;
    end

    // Read stage
    always_ff @(posedge clk) begin
      if (reset) begin
        read_enable <= 1'b0;
        read_pass <= 1'b0;
      end else begin
        read_enable <= pass_low | pass_high | host_read | broadcast_read[b];
        read_pass <= pass_low | pass_high;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_low) begin
        read_address <= {1'b0, entry_now[b]};
      end else if (pass_high) begin
        read_address <= {1'b1, high_entry};
      end else if (host_read) begin
        read_address <= {pair_index[3], pair_entry};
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

    // Macro output stage: look for an update still in flight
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

    assign hit_low = data_pass & ~data_address[4] & forward_valid[0] & (forward_entry[0] == data_address[3:0]);
    assign hit_high = HAS_HIGH & data_pass & data_address[4] & forward_valid[1] & (forward_entry[1] == data_address[3:0]);

    // Register the read data before any use
    always_ff @(posedge clk) begin
      if (data_load) begin
        data_word <= read_word[MASTER_WIDTH-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        update <= 1'b0;
      end else begin
        update <= data_pass;
      end
    end

    always_ff @(posedge clk) begin
      update_address <= data_address;
      take_low <= hit_low;
      take_high <= hit_high;
    end

    // Update stage
    always_comb begin
      if (take_low) begin
        old_value = forward_value[0];
      end else if (take_high) begin
        old_value = forward_value[1];
      end else begin
        old_value = data_word;
      end
    end

    assign difference = {old_value[MASTER_WIDTH-1], old_value}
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

    // Newest value of each pair for the next position
    always_ff @(posedge clk) begin
      if (reset || pass_start) begin
        forward_valid <= '0;
      end else if (update) begin
        forward_valid[update_address[4]] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (update) begin
        forward_entry[update_address[4]] <= update_address[3:0];
        forward_value[update_address[4]] <= updated;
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
        write_address <= {pair_index[3], pair_entry};
        write_word <= pair_data;
      end
    end

    assign bank_data[b] = data_word;
  end

endmodule
