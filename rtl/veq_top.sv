// Receive-lane Volterra equalizer

module veq_top
  import veq_pkg::*;
(
  // Decisions
  output logic [2*POSITIONS-1:0] dec_data,
  output logic                   dec_valid,
  output logic                   fec_clk,

  // Transmit feedthrough
  input  logic                   tx_clk,
  input  logic [2*POSITIONS-1:0] tx_in_data,
  input  logic                   tx_in_valid,
  output logic [2*POSITIONS-1:0] tx_out_data,
  output logic                   tx_out_valid,

  // Resets
  input  logic                   tx_rst_n,
  input  logic                   rx_rst_n,

  // AHB-Lite
  input  logic                   hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // Scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [CHAINS-1:0]      scan_in,
  output logic [CHAINS-1:0]      scan_out
);

  localparam int RING_BITS = RING_POSITIONS * SUM_WIDTH;
  localparam int TOP_CHAIN = SLICES * SLICE_CHAINS + ADAPT_CHAINS;

  // The bus protocol leaves these unused, and the top's own chains are
  // stitched in the layout.
  logic unused_inputs;
  assign unused_inputs = ^{ahb_haddr[31:16], ahb_htrans[0], ahb_hburst, ahb_hprot, scan_in[CHAINS-1:TOP_CHAIN]};

  // ADC and rx_clk root
  logic [POSITIONS*RAW_WIDTH-1:0] adc_dout;
  logic                           adc_clk;
  logic                           rx_clk;

  rx_adc u_adc (
    .dout    (adc_dout),
    .clk_div (adc_clk)
  );

  veq_clock_mux u_rx_clock_mux (
    .clk0    (adc_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_clk)
  );

  assign fec_clk = rx_clk;

  // Resets
  logic rx_reset_n;
  logic partition_rst_n;
  logic tx_reset_n;

  veq_sync u_rx_reset_sync (
    .clk      (rx_clk),
    .rst_n    (1'b1),
    .data_in  (rx_rst_n),
    .data_out (rx_reset_n)
  );

  always_ff @(posedge rx_clk) begin
    partition_rst_n <= rx_reset_n;
  end

  veq_sync u_tx_reset_sync (
    .clk      (tx_clk),
    .rst_n    (1'b1),
    .data_in  (tx_rst_n),
    .data_out (tx_reset_n)
  );

  // Front end and trim
  logic [POSITIONS*OFFSET_WIDTH-1:0] offset;
  logic [POSITIONS*GAIN_WIDTH-1:0]   gain;
  logic                              sample_valid;
  logic [POSITIONS*SAMPLE_WIDTH-1:0] sample;

  veq_front_end u_front_end (
    .rx_clk       (rx_clk),
    .rst_n        (rx_reset_n),
    .dout         (adc_dout),
    .offset       (offset),
    .gain         (gain),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  // Distribution
  logic [SLICES-1:0]                                   smp_valid;
  logic [SLICES-1:0][SLICE_POSITIONS*SAMPLE_WIDTH-1:0] smp_data;
  logic [SLICES-1:0][PREV_SAMPLES*SAMPLE_WIDTH-1:0]    smp_prev;

  veq_distribute u_distribute (
    .rx_clk       (rx_clk),
    .rst_n        (rx_reset_n),
    .sample_valid (sample_valid),
    .sample       (sample),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_prev     (smp_prev)
  );

  // Ring
  logic [SLICES-1:0][RING_BITS-1:0] ring_out_sum;
  logic [SLICES-1:0][RING_BITS-1:0] ring_out_carry;
  logic [RING_BITS-1:0]             ring_close_sum;
  logic [RING_BITS-1:0]             ring_close_carry;

  veq_ring_close u_ring_close (
    .rx_clk    (rx_clk),
    .sum_in    (ring_out_sum[SLICES-1]),
    .carry_in  (ring_out_carry[SLICES-1]),
    .sum_out   (ring_close_sum),
    .carry_out (ring_close_carry)
  );

  // Slice and adaptation links
  logic [SLICES-1:0]                                slice_dec_valid;
  logic [SLICES-1:0][2*SLICE_POSITIONS-1:0]         slice_dec_data;
  logic                                             slice_cap_start;
  logic [SLICES-1:0]                                slice_cap_busy;
  logic [SLICES-1:0]                                slice_rd_en;
  logic [5:0]                                       slice_rd_word;
  logic [4:0]                                       slice_rd_pos;
  logic [SLICES-1:0]                                slice_rd_valid;
  logic [SLICES-1:0][CAPTURE_FIELD_WIDTH-1:0]       slice_rd_data;
  logic [UPDATE_LANES-1:0]                          slice_upd_valid;
  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]       slice_upd_index;
  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]        slice_upd_data;

  logic                                             cfg_req;
  logic                                             cfg_write;
  logic [13:0]                                      cfg_addr;
  logic [31:0]                                      cfg_wdata;
  logic                                             cfg_ack;
  logic                                             cfg_err;
  logic [31:0]                                      cfg_rdata;
  logic                                             adapt_cap_start;
  logic                                             adapt_cap_busy;
  logic                                             adapt_rd_en;
  logic [1:0]                                       adapt_rd_slice;
  logic [5:0]                                       adapt_rd_word;
  logic [4:0]                                       adapt_rd_pos;
  logic                                             adapt_rd_valid;
  logic [CAPTURE_FIELD_WIDTH-1:0]                   adapt_rd_data;
  logic [UPDATE_LANES-1:0]                          adapt_upd_valid;
  logic [UPDATE_LANES*UPDATE_INDEX_WIDTH-1:0]       adapt_upd_index;
  logic [UPDATE_LANES*UPDATE_DATA_WIDTH-1:0]        adapt_upd_data;

  // Slices
  veq_slice u_slice0 (
    .rx_clk         (rx_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .smp_valid      (smp_valid[0]),
    .smp_data       (smp_data[0]),
    .smp_prev       (smp_prev[0]),
    .ring_in_sum    (ring_close_sum),
    .ring_in_carry  (ring_close_carry),
    .ring_out_sum   (ring_out_sum[0]),
    .ring_out_carry (ring_out_carry[0]),
    .dec_valid      (slice_dec_valid[0]),
    .dec_data       (slice_dec_data[0]),
    .cap_start      (slice_cap_start),
    .cap_busy       (slice_cap_busy[0]),
    .cap_rd_en      (slice_rd_en[0]),
    .cap_rd_word    (slice_rd_word),
    .cap_rd_pos     (slice_rd_pos),
    .cap_rd_valid   (slice_rd_valid[0]),
    .cap_rd_data    (slice_rd_data[0]),
    .upd_valid      (slice_upd_valid),
    .upd_index      (slice_upd_index),
    .upd_data       (slice_upd_data)
  );

  veq_slice u_slice1 (
    .rx_clk         (rx_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .smp_valid      (smp_valid[1]),
    .smp_data       (smp_data[1]),
    .smp_prev       (smp_prev[1]),
    .ring_in_sum    (ring_out_sum[0]),
    .ring_in_carry  (ring_out_carry[0]),
    .ring_out_sum   (ring_out_sum[1]),
    .ring_out_carry (ring_out_carry[1]),
    .dec_valid      (slice_dec_valid[1]),
    .dec_data       (slice_dec_data[1]),
    .cap_start      (slice_cap_start),
    .cap_busy       (slice_cap_busy[1]),
    .cap_rd_en      (slice_rd_en[1]),
    .cap_rd_word    (slice_rd_word),
    .cap_rd_pos     (slice_rd_pos),
    .cap_rd_valid   (slice_rd_valid[1]),
    .cap_rd_data    (slice_rd_data[1]),
    .upd_valid      (slice_upd_valid),
    .upd_index      (slice_upd_index),
    .upd_data       (slice_upd_data)
  );

  veq_slice u_slice2 (
    .rx_clk         (rx_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .smp_valid      (smp_valid[2]),
    .smp_data       (smp_data[2]),
    .smp_prev       (smp_prev[2]),
    .ring_in_sum    (ring_out_sum[1]),
    .ring_in_carry  (ring_out_carry[1]),
    .ring_out_sum   (ring_out_sum[2]),
    .ring_out_carry (ring_out_carry[2]),
    .dec_valid      (slice_dec_valid[2]),
    .dec_data       (slice_dec_data[2]),
    .cap_start      (slice_cap_start),
    .cap_busy       (slice_cap_busy[2]),
    .cap_rd_en      (slice_rd_en[2]),
    .cap_rd_word    (slice_rd_word),
    .cap_rd_pos     (slice_rd_pos),
    .cap_rd_valid   (slice_rd_valid[2]),
    .cap_rd_data    (slice_rd_data[2]),
    .upd_valid      (slice_upd_valid),
    .upd_index      (slice_upd_index),
    .upd_data       (slice_upd_data)
  );

  veq_slice u_slice3 (
    .rx_clk         (rx_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .smp_valid      (smp_valid[3]),
    .smp_data       (smp_data[3]),
    .smp_prev       (smp_prev[3]),
    .ring_in_sum    (ring_out_sum[2]),
    .ring_in_carry  (ring_out_carry[2]),
    .ring_out_sum   (ring_out_sum[3]),
    .ring_out_carry (ring_out_carry[3]),
    .dec_valid      (slice_dec_valid[3]),
    .dec_data       (slice_dec_data[3]),
    .cap_start      (slice_cap_start),
    .cap_busy       (slice_cap_busy[3]),
    .cap_rd_en      (slice_rd_en[3]),
    .cap_rd_word    (slice_rd_word),
    .cap_rd_pos     (slice_rd_pos),
    .cap_rd_valid   (slice_rd_valid[3]),
    .cap_rd_data    (slice_rd_data[3]),
    .upd_valid      (slice_upd_valid),
    .upd_index      (slice_upd_index),
    .upd_data       (slice_upd_data)
  );

  // Adaptation
  veq_adapt u_adapt (
    .rx_clk       (rx_clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .cap_start    (adapt_cap_start),
    .cap_busy     (adapt_cap_busy),
    .cap_rd_en    (adapt_rd_en),
    .cap_rd_slice (adapt_rd_slice),
    .cap_rd_word  (adapt_rd_word),
    .cap_rd_pos   (adapt_rd_pos),
    .cap_rd_valid (adapt_rd_valid),
    .cap_rd_data  (adapt_rd_data),
    .upd_valid    (adapt_upd_valid),
    .upd_index    (adapt_upd_index),
    .upd_data     (adapt_upd_data)
  );

  assign scan_out[CHAINS-1:TOP_CHAIN] = '0;

  // Decision gather
  veq_gather u_gather (
    .rx_clk      (rx_clk),
    .rst_n       (rx_reset_n),
    .slice_valid (slice_dec_valid),
    .slice_data  (slice_dec_data),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data)
  );

  // Capture control and reads
  veq_capture_mux u_capture_mux (
    .rx_clk         (rx_clk),
    .rst_n          (rx_reset_n),
    .adapt_start    (adapt_cap_start),
    .adapt_busy     (adapt_cap_busy),
    .adapt_rd_en    (adapt_rd_en),
    .adapt_rd_slice (adapt_rd_slice),
    .adapt_rd_word  (adapt_rd_word),
    .adapt_rd_pos   (adapt_rd_pos),
    .adapt_rd_valid (adapt_rd_valid),
    .adapt_rd_data  (adapt_rd_data),
    .slice_start    (slice_cap_start),
    .slice_busy     (slice_cap_busy),
    .slice_rd_en    (slice_rd_en),
    .slice_rd_word  (slice_rd_word),
    .slice_rd_pos   (slice_rd_pos),
    .slice_rd_valid (slice_rd_valid),
    .slice_rd_data  (slice_rd_data)
  );

  // Live-value lanes
  veq_update_fanout u_update_fanout (
    .rx_clk    (rx_clk),
    .rst_n     (rx_reset_n),
    .in_valid  (adapt_upd_valid),
    .in_index  (adapt_upd_index),
    .in_data   (adapt_upd_data),
    .out_valid (slice_upd_valid),
    .out_index (slice_upd_index),
    .out_data  (slice_upd_data)
  );

  // Register crossing
  logic        req;
  logic [13:0] request_word;
  logic        request_write;
  logic [31:0] request_data;
  logic        ack;
  logic        not_ready;
  logic [31:0] response_data;
  logic        response_error;

  veq_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (ahb_hresetn),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[15:0]),
    .transfer       (ahb_htrans[1]),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .req            (req),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .ack            (ack),
    .not_ready      (not_ready),
    .response_data  (response_data),
    .response_error (response_error)
  );

  logic        local_write;
  logic        local_hit;
  logic        local_read_only;
  logic [31:0] local_read_data;

  veq_register_rx u_register_rx (
    .rx_clk          (rx_clk),
    .rst_n           (rx_reset_n),
    .req             (req),
    .request_word    (request_word),
    .request_write   (request_write),
    .request_data    (request_data),
    .ack             (ack),
    .not_ready       (not_ready),
    .response_data   (response_data),
    .response_error  (response_error),
    .word            (cfg_addr),
    .write           (cfg_write),
    .write_data      (cfg_wdata),
    .local_write     (local_write),
    .local_hit       (local_hit),
    .local_read_only (local_read_only),
    .local_read_data (local_read_data),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata)
  );

  veq_top_registers u_top_registers (
    .rx_clk     (rx_clk),
    .rst_n      (rx_reset_n),
    .scan_en    (scan_en),
    .word       (cfg_addr),
    .write_data (cfg_wdata[GAIN_WIDTH-1:0]),
    .write      (local_write),
    .hit        (local_hit),
    .read_only  (local_read_only),
    .read_data  (local_read_data),
    .offset     (offset),
    .gain       (gain)
  );

  // Transmit feedthrough
  veq_tx_feedthrough u_tx_feedthrough (
    .tx_clk    (tx_clk),
    .rst_n     (tx_reset_n),
    .in_data   (tx_in_data),
    .in_valid  (tx_in_valid),
    .out_data  (tx_out_data),
    .out_valid (tx_out_valid)
  );

endmodule
