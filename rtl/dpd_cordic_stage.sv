// CORDIC vectoring stage

module dpd_cordic_stage #(
  parameter int SHIFT = 0
) (
  input  logic               clk,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic               negative_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic               negative_out
);

  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic signed [17:0] x_second;
  logic signed [17:0] y_second;

  // Rotate towards the x axis by the sign of y
  function automatic logic signed [35:0] rotate(input logic signed [17:0] x, input logic signed [17:0] y, input logic negative, input int shift);
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    x_shifted = x >>> shift;
    y_shifted = y >>> shift;
    if (negative) begin
      return {x - y_shifted, y + x_shifted};
    end else begin
      return {x + y_shifted, y - x_shifted};
    end
  endfunction

  // Apply two micro-rotations
  // negative_in is a copy of the sign of y_in in a flop of its own, which
  // keeps the wide fanout of the first direction off the data flop.
  assign {x_first, y_first} = rotate(x_in, y_in, negative_in, SHIFT);
  assign {x_second, y_second} = rotate(x_first, y_first, y_first[17], SHIFT + 1);

  always_ff @(posedge clk) begin
    x_out <= x_second;
    y_out <= y_second;
    negative_out <= y_second[17];
  end

endmodule
