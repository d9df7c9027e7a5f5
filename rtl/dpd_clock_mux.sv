// Root clock mux

module dpd_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // Decode the static select
  INVx2_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(functional)
  );

  // Select the root clock
  // The kit has no MUX2, so the mux is one instantiated AND-OR cell that
  // synthesis keeps as it is. test_mode never changes in operation, so the
  // functional clock passes this cell without a glitch.
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk),
    .A2(functional),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
