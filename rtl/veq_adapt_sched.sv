// Capture, pass and load scheduler
module veq_adapt_sched (
  input  logic       clk,
  input  logic       reset,
  input  logic       ctrl_write,
  input  logic [2:0] ctrl_bits,
  input  logic       hold,
  input  logic       clearing,
  input  logic       capture_running,
  input  logic       position_last,
  input  logic       broadcast_done,
  output logic       cap_start,
  output logic       pass_start,
  output logic       pass_busy,
  output logic       derive,
  output logic [6:0] status
);

  // The last position's bank writes land five cycles after position_last, so the
  // broadcast reads the banks no earlier than that.
  localparam logic [2:0] DRAIN = 3'd4;

  logic cap_pending;
  logic pass_pending;
  logic load_pending;
  logic capture_busy;
  logic capture_seen;
  logic load_busy;
  logic [2:0] drain;

  // Start in the order capture, pass, load
  logic free;
  logic cap_go;
  logic pass_go;
  logic load_go;

  assign free = ~hold & ~clearing & ~pass_busy & ~load_busy;
  assign cap_go = free & cap_pending & ~capture_busy;
  assign pass_go = free & pass_pending & ~cap_pending & ~capture_busy;
  assign load_go = free & load_pending & ~cap_pending & ~pass_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_pending <= 1'b0;
      pass_pending <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      cap_pending <= (cap_pending & ~cap_go) | (ctrl_write & ctrl_bits[0]);
      pass_pending <= (pass_pending & ~pass_go) | (ctrl_write & ctrl_bits[1]);
      load_pending <= (load_pending & ~load_go) | (ctrl_write & ctrl_bits[2]);
    end
  end

  // Hold CAPTURE_BUSY until the slices have raised and dropped cap_busy
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_busy <= 1'b0;
      capture_seen <= 1'b0;
    end else if (cap_go) begin
      capture_busy <= 1'b1;
      capture_seen <= 1'b0;
    end else if (capture_busy) begin
      if (capture_running) begin
        capture_seen <= 1'b1;
      end else if (capture_seen) begin
        capture_busy <= 1'b0;
      end
    end
  end

  // Pass and load runs
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_busy <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      if (pass_go) begin
        pass_busy <= 1'b1;
      end else if (broadcast_done) begin
        pass_busy <= 1'b0;
      end
      if (load_go) begin
        load_busy <= 1'b1;
      end else if (broadcast_done) begin
        load_busy <= 1'b0;
      end
    end
  end

  // Wait for the pass pipeline to drain
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (position_last) begin
      drain <= DRAIN;
    end else if (drain != '0) begin
      drain <= drain - 3'd1;
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      cap_start <= 1'b0;
      pass_start <= 1'b0;
      derive <= 1'b0;
    end else begin
      cap_start <= cap_go;
      pass_start <= pass_go;
      derive <= load_go | (drain == 3'd1);
    end
  end

  assign status = {load_pending, pass_pending, cap_pending, clearing, load_busy, pass_busy, capture_busy};

endmodule
