// Two-stage synchronizer whose second stage never loads
// The second stage is left out of the shift, so every reset that passes
// through it stays unknown, which the reset check must find.

module veq_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
    end else begin
      first <= data_in;
    end
  end

  assign data_out = second;

endmodule
