// CORDIC pre-rotation

module dpd_cordic_prerotate (
  input  logic               clk,
  input  logic [31:0]        sample,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out
);

  // Extend to the working width and fold into the first quadrant
  function automatic logic signed [17:0] magnitude(input logic signed [15:0] value);
    logic signed [17:0] extended;
    extended = value;
    return value[15] ? -extended : extended;
  endfunction

  always_ff @(posedge clk) begin
    x_out <= magnitude(sample[31:16]);
    y_out <= magnitude(sample[15:0]);
  end

endmodule
