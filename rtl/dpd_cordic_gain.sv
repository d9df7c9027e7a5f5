// CORDIC gain and saturation

module dpd_cordic_gain (
  input  logic        clk,
  input  logic [15:0] magnitude,
  output logic [6:0]  index
);

  localparam logic [9:0] GAIN = 10'd622;

  logic [25:0] scaled;
  logic [6:0]  saturated;

  // Multiply by the gain constant and drop 16 fraction bits
  assign scaled = magnitude * GAIN;

  // Saturate to the last table entry
  assign saturated = (scaled[25:23] != 3'd0) ? 7'd127 : scaled[22:16];

  // Register the index once, before it fans out to the table pairs
  always_ff @(posedge clk) begin
    index <= saturated;
  end

endmodule
