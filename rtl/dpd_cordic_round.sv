// CORDIC bias rounding

module dpd_cordic_round (
  input  logic               clk,
  input  logic signed [17:0] x_in,
  output logic [25:0]        scaled_high,
  output logic [25:0]        scaled_low
);

  logic [17:0] biased;
  logic [15:0] magnitude;

  // Add half an output step and drop two bits
  assign biased = x_in + 18'sd2;
  assign magnitude = biased[17:2];

  // Start the multiply by 622 as 640 - 18
  // The two shifted sums are registered here, so the gain stage is left with one subtraction and the
  // saturation instead of a constant multiply and a compare.
  always_ff @(posedge clk) begin
    scaled_high <= {1'b0, magnitude, 9'd0} + {3'b0, magnitude, 7'd0};
    scaled_low <= {6'd0, magnitude, 4'd0} + {9'd0, magnitude, 1'b0};
  end

endmodule
