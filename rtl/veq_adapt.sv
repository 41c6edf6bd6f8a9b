// Adaptation partition
module veq_adapt
  import veq_pkg::*;
(
  input  logic                                         rx_clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  // Chain heads are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADAPT_CHAINS-1:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ADAPT_CHAINS-1:0]                      scan_out,
  input  logic                                         cfg_req,
  input  logic                                         cfg_write,
  input  logic [13:0]                                  cfg_addr,
  // No register field reaches above bit 23
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                         cfg_ack,
  output logic                                         cfg_err,
  output logic [31:0]                                  cfg_rdata,
  output logic                                         cap_start,
  input  logic                                         cap_busy,
  output logic                                         cap_rd_en,
  output logic [1:0]                                   cap_rd_slice,
  output logic [5:0]                                   cap_rd_word,
  output logic [4:0]                                   cap_rd_pos,
  input  logic                                         cap_rd_valid,
  input  logic [CAPTURE_FIELD_WIDTH-1:0]               cap_rd_data,
  output logic [UPDATE_LANES-1:0]                      upd_valid,
  output logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]   upd_index,
  output logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]    upd_data
);

  localparam int TAPS = 9;
  localparam int SETTINGS = 7;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Reset register
  logic reset;

  always_ff @(posedge rx_clk) begin
    reset <= ~rst_n;
  end

  // Input registers
  logic                           cfg_req_q;
  logic                           cfg_write_q;
  logic [13:0]                    cfg_addr_q;
  logic [MASTER_WIDTH-1:0]        cfg_wdata_q;
  logic                           cap_busy_q;
  logic                           cap_rd_valid_q;
  logic [CAPTURE_FIELD_WIDTH-1:0] cap_rd_data_q;

  always_ff @(posedge rx_clk) begin
    if (reset) begin
      cfg_req_q <= 1'b0;
      cap_busy_q <= 1'b0;
      cap_rd_valid_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
      cap_busy_q <= cap_busy;
      cap_rd_valid_q <= cap_rd_valid;
    end
  end

  // Register the request fields every cycle, without an enable from cfg_req.
  // The top holds them from a cycle before cfg_req until the next request.
  always_ff @(posedge rx_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[MASTER_WIDTH-1:0];
  end

  always_ff @(posedge rx_clk) begin
    if (cap_rd_valid) begin
      cap_rd_data_q <= cap_rd_data;
    end
  end

  // Internal connections
  logic                                   ctrl_write;
  logic [2:0]                             ctrl_bits;
  logic                                   regs_busy;
  logic [6:0]                             status;
  logic [12:0]                            pass_count;
  logic                                   capture_read;
  logic [12:0]                            capture_index;
  logic [TAPS-1:0][MASTER_WIDTH-1:0]      taps;
  logic                                   tap_write;
  logic [3:0]                             tap_index;
  logic [MASTER_WIDTH-1:0]                tap_data;
  logic                                   pair_read;
  logic                                   pair_write;
  logic [2:0]                             pair_bank;
  logic [4:0]                             pair_word;
  logic [MASTER_WIDTH-1:0]                pair_data;
  logic [BANKS-1:0][MASTER_WIDTH-1:0]     bank_data;
  logic [3:0]                             mu_lin;
  logic [3:0]                             mu_pair;
  logic [3:0]                             pass_mu_lin;
  logic [3:0]                             pass_mu_pair;
  logic [2:0][LEVEL_WIDTH-1:0]            thresholds;
  logic [3:0][LEVEL_WIDTH-1:0]            levels;
  logic [SETTINGS-1:0]                    host_update;
  logic                                   clearing;
  logic                                   clear_write;
  logic [4:0]                             clear_address;
  logic                                   pass_start;
  logic                                   pass_busy;
  logic                                   derive;
  logic                                   position_valid;
  logic                                   position_last;
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0]      samples;
  logic [SPAN-1:0][1:0]                   symbols;
  logic [ERROR_WIDTH-1:0]                 error;
  logic [BANKS-1:0]                       broadcast_read;
  logic [BANKS-1:0][4:0]                  broadcast_address;
  logic                                   broadcast_done;
  logic [TAPS-1:0][PAIR_WIDTH-1:0]        taps_live;
  logic [CORRECTION_WIDTH-1:0]            correction;

  // Quantized symbols of the newest positions
  for (genvar k = 0; k < SPAN; k++) begin : g_symbol
    assign symbols[k] = samples[k][SAMPLE_WIDTH-1:SAMPLE_WIDTH-2];
  end

  veq_adapt_regs u_regs (
    .clk              (rx_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .req              (cfg_req_q),
    .write            (cfg_write_q),
    .address          (cfg_addr_q),
    .write_data       (cfg_wdata_q),
    .ack              (cfg_ack),
    .err              (cfg_err),
    .read_data        (cfg_rdata),
    .status           (status),
    .pass_count       (pass_count),
    .ctrl_write       (ctrl_write),
    .ctrl_bits        (ctrl_bits),
    .busy             (regs_busy),
    .mu_lin           (mu_lin),
    .mu_pair          (mu_pair),
    .thresholds       (thresholds),
    .levels           (levels),
    .host_update      (host_update),
    .taps             (taps),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .bank_data        (bank_data),
    .pair_read        (pair_read),
    .pair_write       (pair_write),
    .pair_bank        (pair_bank),
    .pair_word        (pair_word),
    .pair_data        (pair_data),
    .capture_read     (capture_read),
    .capture_index    (capture_index),
    .capture_valid    (cap_rd_valid_q),
    .capture_data     (cap_rd_data_q)
  );

  veq_adapt_clear u_clear (
    .clk              (rx_clk),
    .reset            (reset),
    .clearing         (clearing),
    .clear_write      (clear_write),
    .clear_address    (clear_address)
  );

  veq_adapt_sched u_sched (
    .clk              (rx_clk),
    .reset            (reset),
    .ctrl_write       (ctrl_write),
    .ctrl_bits        (ctrl_bits),
    .hold             (cfg_req_q | regs_busy),
    .clearing         (clearing),
    .capture_running  (cap_busy_q),
    .position_last    (position_last),
    .broadcast_done   (broadcast_done),
    .cap_start        (cap_start),
    .pass_start       (pass_start),
    .pass_busy        (pass_busy),
    .derive           (derive),
    .status           (status)
  );

  veq_adapt_reader u_reader (
    .clk              (rx_clk),
    .reset            (reset),
    .pass_start       (pass_start),
    .capture_read     (capture_read),
    .capture_index    (capture_index),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_slice     (cap_rd_slice),
    .cap_rd_word      (cap_rd_word),
    .cap_rd_pos       (cap_rd_pos),
    .pass_count       (pass_count)
  );

  // Take the step sizes once a pass starts, so that a MU write during a pass
  // waits for the next one instead of splitting a position between two steps.
  always_ff @(posedge rx_clk) begin
    if (pass_start) begin
      pass_mu_lin <= mu_lin;
      pass_mu_pair <= mu_pair;
    end
  end

  veq_adapt_history u_history (
    .clk              (rx_clk),
    .reset            (reset),
    .pass_start       (pass_start),
    .accept           (pass_busy),
    .data_valid       (cap_rd_valid_q),
    .data             (cap_rd_data_q),
    .position_valid   (position_valid),
    .position_last    (position_last),
    .samples          (samples),
    .error            (error)
  );

  veq_adapt_linear u_linear (
    .clk              (rx_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .position_valid   (position_valid),
    .samples          (samples),
    .error            (error),
    .mu               (pass_mu_lin),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .taps             (taps)
  );

  veq_adapt_pair u_pair (
    .clk              (rx_clk),
    .reset            (reset),
    .position_valid   (position_valid),
    .symbols          (symbols),
    .error            (error),
    .mu               (pass_mu_pair),
    .clear_write      (clear_write),
    .clear_address    (clear_address),
    .pair_read        (pair_read),
    .pair_write       (pair_write),
    .pair_bank        (pair_bank),
    .pair_word        (pair_word),
    .pair_data        (pair_data),
    .broadcast_read   (broadcast_read),
    .broadcast_address(broadcast_address),
    .bank_data        (bank_data)
  );

  veq_adapt_live u_live (
    .clk              (rx_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .derive           (derive),
    .taps             (taps),
    .taps_live        (taps_live),
    .correction       (correction)
  );

  veq_adapt_broadcast u_broadcast (
    .clk              (rx_clk),
    .reset            (reset),
    .start            (derive),
    .host_update      (host_update),
    .taps_live        (taps_live),
    .correction       (correction),
    .thresholds       (thresholds),
    .levels           (levels),
    .bank_data        (bank_data),
    .bank_read        (broadcast_read),
    .bank_address     (broadcast_address),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .upd_data         (upd_data),
    .done             (broadcast_done)
  );

endmodule
