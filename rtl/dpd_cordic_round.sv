// CORDIC bias rounding

module dpd_cordic_round (
  input  logic               clk,
  input  logic signed [17:0] x_in,
  output logic [15:0]        magnitude
);

  logic [17:0] biased;

  // Add half an output step and drop two bits
  assign biased = x_in + 18'sd2;

  always_ff @(posedge clk) begin
    magnitude <= biased[17:2];
  end

endmodule
