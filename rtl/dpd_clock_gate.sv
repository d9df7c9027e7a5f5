// Clock gate

module dpd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gclk
);

  logic enable_or_reset;

  // Force the enable in reset
  // The registers behind the gate use a synchronous reset, which only
  // reaches them if their clock runs while the domain is in reset.
  assign enable_or_reset = enable | rst;

  // Gate with the kit's latch-based cell
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
