// CORDIC vectoring stage

module dpd_cordic_stage #(
  parameter int SHIFT   = 0,
  parameter int Y_WIDTH = 18
) (
  input  logic               clk,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic               negative_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic               negative_out
);

  logic signed [Y_WIDTH-1:0] y_start;
  logic signed [17:0]        x_first;
  logic signed [Y_WIDTH-1:0] y_first;
  logic signed [17:0]        x_second;
  logic signed [Y_WIDTH-1:0] y_second;

  // Rotate towards the x axis by the sign of y
  // y is kept to Y_WIDTH bits, which every reachable y of this stage fits,
  // so the truncated sums are exact.
  function automatic logic signed [18+Y_WIDTH-1:0] rotate(input logic signed [17:0] x, input logic signed [Y_WIDTH-1:0] y,
                                                           input logic negative, input int shift);
    logic signed [17:0]        x_shifted;
    logic signed [17:0]        y_shifted;
    logic signed [Y_WIDTH-1:0] x_part;
    x_shifted = x >>> shift;
    y_shifted = 18'(y) >>> shift;
    x_part = x_shifted[Y_WIDTH-1:0];
    if (negative) begin
      return {x - y_shifted, y + x_part};
    end else begin
      return {x + y_shifted, y - x_part};
    end
  endfunction

  // Apply two micro-rotations
  // negative_in is a copy of the sign of y_in in a flop of its own, which
  // keeps the wide fanout of the first direction off the data flop.
  assign y_start = y_in[Y_WIDTH-1:0];
  assign {x_first, y_first} = rotate(x_in, y_start, negative_in, SHIFT);
  assign {x_second, y_second} = rotate(x_first, y_first, y_first[Y_WIDTH-1], SHIFT + 1);

  always_ff @(posedge clk) begin
    x_out <= x_second;
    y_out <= 18'(y_second);
    negative_out <= y_second[Y_WIDTH-1];
  end

endmodule
