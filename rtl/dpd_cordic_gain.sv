// CORDIC gain and saturation

module dpd_cordic_gain (
  input  logic [15:0] magnitude,
  output logic [6:0]  index
);

  localparam logic [9:0] GAIN = 10'd622;

  logic [25:0] scaled;

  // Multiply by the gain constant and drop 16 fraction bits
  assign scaled = magnitude * GAIN;

  // Saturate to the last table entry
  // The register of this stage is the index register in each table pair.
  assign index = (scaled[25:23] != 3'd0) ? 7'd127 : scaled[22:16];

endmodule
