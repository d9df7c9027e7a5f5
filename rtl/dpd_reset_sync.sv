// Domain reset synchronizer

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic run
);

  logic released;

  // Sample the reset port
  // Plain flops with no asynchronous clear, because the kit's scan flops
  // have none. Assertion and release both take two clocks.
  dpd_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  // Bypass in test mode
  assign rst = ~released & ~test_mode;
  assign run = released | test_mode;

endmodule
