// Register crossing, rx_clk half

module veq_register_rx (
  input  logic        rx_clk,
  input  logic        rst_n,

  // From the hclk half
  input  logic        req,
  input  logic [13:0] request_word,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        ack,
  output logic        not_ready,
  output logic [31:0] response_data,
  output logic        response_error,

  // Top registers
  output logic [13:0] word,
  output logic        write,
  output logic [31:0] write_data,
  output logic        local_write,
  input  logic        local_hit,
  input  logic        local_read_only,
  input  logic [31:0] local_read_data,

  // Adaptation registers
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    DECODE,
    FORWARD
  } state_t;

  state_t state;
  logic   req_seen;
  logic   start;
  logic   dropped;

  // Keep the request synchronizer out of reset, so that it shows a request
  // raised before an rx reset once the reset ends.
  veq_sync u_req_sync (
    .clk      (rx_clk),
    .rst_n    (1'b1),
    .data_in  (req),
    .data_out (req_seen)
  );

  assign start = (state == IDLE) && req_seen && !ack && !not_ready;
  assign local_write = (state == DECODE) && write;

  // Handshake. A request that falls while it is served, which only an AHB
  // reset does, is still served but not acknowledged, so that a late ack can
  // never complete the next transfer, however slowly the adaptation answers.
  // The top registers answer in DECODE, a cycle after the word is taken.
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      not_ready <= 1'b1;
      cfg_req <= 1'b0;
      dropped <= 1'b0;
    end else begin
      cfg_req <= 1'b0;
      if (!req_seen) begin
        not_ready <= 1'b0;
      end
      if (ack && !req_seen) begin
        ack <= 1'b0;
      end
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (start) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          dropped <= !req_seen;
          state <= DECODE;
        end
        DECODE: begin
          if (local_hit) begin
            ack <= req_seen && !dropped;
            state <= IDLE;
          end else begin
            cfg_req <= 1'b1;
            dropped <= dropped || !req_seen;
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (!req_seen) begin
            dropped <= 1'b1;
          end
          if (cfg_ack) begin
            ack <= req_seen && !dropped;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the request, which the hclk half holds while req is high
  always_ff @(posedge rx_clk) begin
    if (start) begin
      word <= request_word;
      write <= request_write;
      write_data <= request_data;
    end
  end

  // Store the response
  always_ff @(posedge rx_clk) begin
    if (state == DECODE && local_hit) begin
      response_data <= local_read_data;
      response_error <= write && local_read_only;
    end else if (state == FORWARD && cfg_ack) begin
      response_data <= cfg_rdata;
      response_error <= cfg_err;
    end
  end

endmodule
