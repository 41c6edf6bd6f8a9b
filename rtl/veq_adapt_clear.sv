// Master bank clearing
module veq_adapt_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clearing,
  output logic       clear_write,
  output logic [4:0] clear_address
);

  // Write one word of every bank a cycle after the reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 5'd1;
      if (clear_address == 5'd31) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing & ~reset;

endmodule
