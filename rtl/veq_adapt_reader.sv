// Capture reader
module veq_adapt_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        pass_start,
  input  logic        capture_read,
  input  logic [12:0] capture_index,
  output logic        cap_rd_en,
  output logic [1:0]  cap_rd_slice,
  output logic [5:0]  cap_rd_word,
  output logic [4:0]  cap_rd_pos,
  output logic [12:0] pass_count
);

  localparam logic [12:0] LAST_POSITION = 13'd4607;

  // Walk the capture in index order, one read every two cycles
  logic       reading;
  logic       phase;
  logic [4:0] position;
  logic [1:0] slice;
  logic [5:0] word;
  logic       pass_issue;

  assign pass_issue = reading & ~phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      pass_count <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      pass_count <= '0;
    end else if (pass_issue) begin
      pass_count <= pass_count + 13'd1;
      if (pass_count == LAST_POSITION) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      phase <= 1'b0;
      position <= '0;
      slice <= '0;
      word <= '0;
    end else if (reading) begin
      phase <= ~phase;
      if (pass_issue) begin
        if (position == 5'd17) begin
          position <= '0;
          slice <= slice + 2'd1;
          if (slice == 2'd3) begin
            word <= word + 6'd1;
          end
        end else begin
          position <= position + 5'd1;
        end
      end
    end
  end

  // Split a host index into word, slice and position by restoring division
  logic        dividing;
  logic        divide_done;
  logic [2:0]  step;
  logic [12:0] remainder;
  logic [7:0]  quotient;
  logic [12:0] divisor;
  logic [13:0] trial;

  always_comb begin
    case (step)
      3'd0: divisor = 13'd2304;
      3'd1: divisor = 13'd1152;
      3'd2: divisor = 13'd576;
      3'd3: divisor = 13'd288;
      3'd4: divisor = 13'd144;
      3'd5: divisor = 13'd72;
      3'd6: divisor = 13'd36;
      default: divisor = 13'd18;
    endcase
  end

  assign trial = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (reset) begin
      dividing <= 1'b0;
      divide_done <= 1'b0;
    end else begin
      divide_done <= dividing & (step == 3'd7);
      if (capture_read) begin
        dividing <= 1'b1;
      end else if (step == 3'd7) begin
        dividing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_read) begin
      step <= '0;
      remainder <= capture_index;
    end else if (dividing) begin
      step <= step + 3'd1;
      quotient <= {quotient[6:0], ~trial[13]};
      if (!trial[13]) begin
        remainder <= trial[12:0];
      end
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cap_rd_en <= 1'b0;
    end else begin
      cap_rd_en <= pass_issue | divide_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_issue) begin
      cap_rd_slice <= slice;
      cap_rd_word <= word;
      cap_rd_pos <= position;
    end else if (divide_done) begin
      cap_rd_slice <= quotient[1:0];
      cap_rd_word <= quotient[7:2];
      cap_rd_pos <= remainder[4:0];
    end
  end

endmodule
