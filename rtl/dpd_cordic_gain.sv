// CORDIC gain and saturation

module dpd_cordic_gain (
  input  logic        clk,
  input  logic [25:0] scaled_high,
  input  logic [25:0] scaled_low,
  output logic [6:0]  index
);

  logic [25:0] scaled;
  logic [6:0]  saturated;

  // Finish the multiply by 622 and drop 16 fraction bits
  assign scaled = scaled_high - scaled_low;

  // Saturate to the last table entry
  assign saturated = (scaled[25:23] != 3'd0) ? 7'd127 : scaled[22:16];

  // Register the index once, before it fans out to the table pairs
  always_ff @(posedge clk) begin
    index <= saturated;
  end

endmodule
