// AHB-Lite slave, hclk half of the register crossing

module veq_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        transfer,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // To the rx half
  output logic        req,
  output logic [13:0] request_word,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        ack,
  input  logic        not_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND,
    DONE
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        not_ready_seen;
  logic [1:0]  guard;
  logic        accept;
  logic        aligned_word;
  logic        launch;
  logic [13:0] phase_word;
  logic        phase_write;

  veq_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  veq_sync u_not_ready_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (not_ready),
    .data_out (not_ready_seen)
  );

  assign accept = hsel && hready && transfer;
  assign aligned_word = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  // Launch only once the acknowledge synchronizer shows the true level
  assign launch = (state == WAIT) && !req && !not_ready_seen && !ack_seen && (guard == 2'd3);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      guard <= 2'd0;
    end else if (guard != 2'd3) begin
      guard <= guard + 2'd1;
    end
  end

  // Transfer state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE, DONE, ERROR_SECOND: begin
          if (!accept) begin
            state <= IDLE;
          end else if (aligned_word) begin
            state <= WAIT;
          end else begin
            state <= ERROR_FIRST;
          end
        end
        WAIT: begin
          if (req && ack_seen) begin
            req <= 1'b0;
            state <= response_error ? ERROR_FIRST : DONE;
          end else if (not_ready_seen) begin
            req <= 1'b0;
            state <= ERROR_FIRST;
          end else if (launch) begin
            req <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address phase
  always_ff @(posedge hclk) begin
    if (accept && hreadyout) begin
      phase_word <= haddr[15:2];
      phase_write <= hwrite;
    end
  end

  // Request held for the rx half, written in the data phase
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_word <= phase_word;
      request_write <= phase_write;
      request_data <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && req && ack_seen) begin
      hrdata <= response_data;
    end
  end

  assign hreadyout = (state != WAIT) && (state != ERROR_FIRST);
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);

endmodule
