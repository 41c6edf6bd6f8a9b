// Adaptation register interface
module veq_adapt_regs
  import veq_pkg::*;
#(
  localparam int TAPS = 9,
  localparam int SETTINGS = 7
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               req,
  input  logic                               write,
  input  logic [13:0]                        address,
  input  logic [MASTER_WIDTH-1:0]            write_data,
  output logic                               ack,
  output logic                               err,
  output logic [31:0]                        read_data,
  input  logic [6:0]                         status,
  input  logic [12:0]                        pass_count,
  output logic                               ctrl_write,
  output logic [2:0]                         ctrl_bits,
  output logic                               busy,
  output logic [3:0]                         mu_lin,
  output logic [3:0]                         mu_pair,
  output logic [2:0][LEVEL_WIDTH-1:0]        thresholds,
  output logic [3:0][LEVEL_WIDTH-1:0]        levels,
  output logic [SETTINGS-1:0]                host_update,
  input  logic [TAPS-1:0][MASTER_WIDTH-1:0]  taps,
  output logic                               tap_write,
  output logic [3:0]                         tap_index,
  output logic [MASTER_WIDTH-1:0]            tap_data,
  input  logic [BANKS-1:0][MASTER_WIDTH-1:0] bank_data,
  output logic                               pair_read,
  output logic                               pair_write,
  output logic [2:0]                         pair_bank,
  output logic [4:0]                         pair_word,
  output logic [MASTER_WIDTH-1:0]            pair_data,
  output logic                               capture_read,
  output logic [12:0]                        capture_index,
  input  logic                               capture_valid,
  input  logic [CAPTURE_FIELD_WIDTH-1:0]     capture_data
);

  localparam int CAPTURE_POSITIONS = 4608;
  localparam logic [13:0] CAPTURE_BASE = 14'h1000;

  // Decode the word address
  logic is_ctrl;
  logic is_status;
  logic is_mu;
  logic is_threshold;
  logic is_level;
  logic is_count;
  logic is_tap;
  logic is_pair;
  logic is_capture;

  assign is_ctrl = address == 14'h0001;
  assign is_status = address == 14'h0002;
  assign is_mu = address == 14'h0003;
  assign is_threshold = address[13:2] == 12'h001 && address[1:0] != 2'd3;
  assign is_level = address[13:2] == 12'h002;
  assign is_count = address == 14'h000c;
  assign is_tap = address[13:4] == 10'h020 && address[3:0] < 4'(TAPS);
  assign is_pair = address[13:8] == 6'h04 && address[7:4] < 4'(PAIRS);
  assign is_capture = address >= CAPTURE_BASE && address < CAPTURE_BASE + 14'(CAPTURE_POSITIONS);

  // Apply the access rules
  logic table_blocked;
  logic capture_blocked;
  logic refused;

  assign table_blocked = status[1] | status[2] | status[3];
  assign capture_blocked = status[0] | status[1];

  always_comb begin
    if (is_ctrl || is_mu || is_threshold || is_level) begin
      refused = 1'b0;
    end else if (is_status || is_count) begin
      refused = write;
    end else if (is_tap || is_pair) begin
      refused = table_blocked;
    end else if (is_capture) begin
      refused = write | capture_blocked;
    end else begin
      refused = 1'b1;
    end
  end

  logic accepted_write;
  logic accepted_read;

  assign accepted_write = req & write & ~refused;
  assign accepted_read = req & ~write & ~refused;

  // Requests to the scheduler and the masters
  assign ctrl_write = accepted_write & is_ctrl;
  assign ctrl_bits = write_data[2:0];
  assign tap_write = accepted_write & is_tap;
  assign tap_index = address[3:0];
  assign tap_data = write_data[MASTER_WIDTH-1:0];
  assign pair_write = accepted_write & is_pair;
  assign pair_read = accepted_read & is_pair;
  assign pair_data = write_data[MASTER_WIDTH-1:0];
  assign capture_read = accepted_read & is_capture;

  // Place the table entry in its bank and word
  always_comb begin
    pair_bank = '0;
    pair_word = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (address[7:4] == 4'(p)) begin
        pair_bank = entry_bank(p, address[3:0]);
        pair_word = entry_word(p, address[3:0]);
      end
    end
  end
  assign capture_index = 13'(address - CAPTURE_BASE);

  // Settings registers on a gated clock
  logic                  mu_write;
  logic [2:0]            threshold_write;
  logic [3:0]            level_write;
  logic                  setting_load;
  logic                  setting_clk;

  assign mu_write = accepted_write & is_mu;

  for (genvar t = 0; t < 3; t++) begin : g_threshold_write
    assign threshold_write[t] = accepted_write & is_threshold & address[1:0] == 2'(t);
  end

  for (genvar l = 0; l < 4; l++) begin : g_level_write
    assign level_write[l] = accepted_write & is_level & address[1:0] == 2'(l);
  end

  assign setting_load = reset | mu_write | (|threshold_write) | (|level_write);
  assign host_update = {level_write, threshold_write};

  veq_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_load),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset) begin
      mu_lin <= 4'd4;
      mu_pair <= 4'd8;
      thresholds[0] <= -20'sd4096;
      thresholds[1] <= 20'sd0;
      thresholds[2] <= 20'sd4096;
      levels[0] <= -20'sd6144;
      levels[1] <= -20'sd2048;
      levels[2] <= 20'sd2048;
      levels[3] <= 20'sd6144;
    end else begin
      if (mu_write) begin
        mu_lin <= write_data[3:0];
        mu_pair <= write_data[11:8];
      end
      for (int t = 0; t < 3; t++) begin
        if (threshold_write[t]) begin
          thresholds[t] <= write_data[LEVEL_WIDTH-1:0];
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (level_write[l]) begin
          levels[l] <= write_data[LEVEL_WIDTH-1:0];
        end
      end
    end
  end

  // Select a register for reading
  logic [MASTER_WIDTH-1:0] tap_value;
  logic [31:0]             register_value;

  always_comb begin
    tap_value = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (address[3:0] == 4'(k)) begin
        tap_value = taps[k];
      end
    end
  end

  always_comb begin
    register_value = '0;
    if (is_status) begin
      register_value = {25'd0, status};
    end
    if (is_mu) begin
      register_value = {20'd0, mu_pair, 4'd0, mu_lin};
    end
    if (is_threshold) begin
      case (address[1:0])
        2'd0: register_value = 32'(signed'(thresholds[0]));
        2'd1: register_value = 32'(signed'(thresholds[1]));
        default: register_value = 32'(signed'(thresholds[2]));
      endcase
    end
    if (is_level) begin
      register_value = 32'(signed'(levels[address[1:0]]));
    end
    if (is_count) begin
      register_value = {19'd0, pass_count};
    end
    if (is_tap) begin
      register_value = 32'(signed'(tap_value));
    end
  end

  // Track reads that wait for a bank or a capture RAM
  logic [2:0] pair_wait;
  logic [2:0] read_bank;
  logic       capture_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_wait <= '0;
      capture_wait <= 1'b0;
    end else begin
      pair_wait <= {pair_wait[1:0], pair_read};
      if (capture_read) begin
        capture_wait <= 1'b1;
      end else if (capture_valid) begin
        capture_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_read) begin
      read_bank <= pair_bank;
    end
  end

  assign busy = (|pair_wait) | capture_wait;

  // Build the response
  logic                    respond_now;
  logic                    pair_done;
  logic                    capture_done;
  logic [MASTER_WIDTH-1:0] pair_value;

  assign respond_now = req & ~pair_read & ~capture_read;
  assign pair_done = pair_wait[2];
  assign capture_done = capture_wait & capture_valid;

  always_comb begin
    pair_value = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank == 3'(b)) begin
        pair_value = bank_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
      err <= 1'b0;
    end else begin
      ack <= respond_now | pair_done | capture_done;
      if (respond_now) begin
        err <= refused;
      end else if (pair_done || capture_done) begin
        err <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond_now) begin
      read_data <= refused ? 32'd0 : register_value;
    end else if (pair_done) begin
      read_data <= 32'(signed'(pair_value));
    end else if (capture_done) begin
      read_data <= 32'(capture_data);
    end
  end

endmodule
