// Radix-4 Booth partial products

module dpd_partial_products #(
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int WIDTH            = 24
) (
  input  logic [15:0]                            multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]            multiplier,
  input  logic                                   negate,
  output logic [MULTIPLIER_WIDTH/2:0][WIDTH-1:0] rows
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;

  // Recode the multiplier into digits of -2 to +2
  // A negated product only flips the sign of every digit. Each inverted row
  // needs a +1 at its own weight, and these share the last row.
  function automatic logic [(DIGITS+1)*WIDTH-1:0] recode(input logic [15:0] value, input logic [MULTIPLIER_WIDTH-1:0] factor, input logic flip);
    logic [(DIGITS+1)*WIDTH-1:0] result;
    logic [MULTIPLIER_WIDTH:0]   padded;
    logic [WIDTH-1:0]            single;
    logic [WIDTH-1:0]            double;
    logic [WIDTH-1:0]            magnitude;
    logic [WIDTH-1:0]            correction;
    logic [2:0]                  bits;
    logic                        negative;
    padded = {factor, 1'b0};
    single = {{(WIDTH - 16){value[15]}}, value};
    double = {single[WIDTH-2:0], 1'b0};
    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits = padded[2 * digit +: 3];
      negative = bits[2] ^ flip;
      if (bits == 3'b011 || bits == 3'b100) begin
        magnitude = double;
      end else if (bits[1] ^ bits[0]) begin
        magnitude = single;
      end else begin
        magnitude = '0;
      end
      result[digit * WIDTH +: WIDTH] = (magnitude ^ {WIDTH{negative}}) << (2 * digit);
      correction[2 * digit] = negative;
    end
    result[DIGITS * WIDTH +: WIDTH] = correction;
    return result;
  endfunction

  assign rows = recode(multiplicand, multiplier, negate);

endmodule
