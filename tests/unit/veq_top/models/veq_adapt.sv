// Adaptation stand-in for the top's unit testbench

module veq_adapt
  import veq_pkg::*;
(
  input  logic                                         rx_clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [ADAPT_CHAINS-1:0]                      scan_in,
  output logic [ADAPT_CHAINS-1:0]                      scan_out,
  input  logic                                         cfg_req,
  input  logic                                         cfg_write,
  input  logic [13:0]                                  cfg_addr,
  input  logic [31:0]                                  cfg_wdata,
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

  // MU is mapped, and THR0 answers a write after 8 to 23 cycles set by its
  // data; every other address answers with cfg_err
  localparam logic [13:0] MU_WORD = 14'd3;
  localparam logic [13:0] SLOW_WORD = 14'd4;

  logic        reset_n;
  logic [4:0]  delay;
  logic        request_write;
  logic [13:0] request_word;
  logic [31:0] request_data;
  logic [31:0] mu;
  int          write_count;

  always_ff @(posedge rx_clk) begin
    reset_n <= rst_n;
    cfg_ack <= 1'b0;
    if (!reset_n) begin
      delay <= '0;
      mu <= 32'h0000_0804;
      write_count <= 0;
    end else if (cfg_req) begin
      delay <= (cfg_addr == SLOW_WORD) ? 5'd8 + {1'b0, cfg_wdata[3:0]} : 5'd3;
      request_write <= cfg_write;
      request_word <= cfg_addr;
      request_data <= cfg_wdata;
    end else if (delay != 0) begin
      delay <= delay - 5'd1;
      if (delay == 5'd1) begin
        cfg_ack <= 1'b1;
        cfg_err <= request_word != MU_WORD && request_word != SLOW_WORD;
        cfg_rdata <= (request_word == SLOW_WORD) ? 32'h5a5a_0000 : mu;
        if (request_write && request_word == MU_WORD) begin
          mu <= {20'd0, request_data[11:8], 4'd0, request_data[3:0]};
          write_count <= write_count + 1;
        end
      end
    end
  end

  assign scan_out = scan_in;
  assign cap_start = 1'b0;
  assign cap_rd_en = 1'b0;
  assign cap_rd_slice = '0;
  assign cap_rd_word = '0;
  assign cap_rd_pos = '0;
  assign upd_valid = '0;
  assign upd_index = '0;
  assign upd_data = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, request_data, cap_busy, cap_rd_valid, cap_rd_data};

endmodule
