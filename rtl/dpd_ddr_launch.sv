// DDR output pin

module dpd_ddr_launch (
  input  logic clk,
  input  logic rst,
  input  logic rst_late,
  input  logic hi,
  input  logic lo,
  output logic pin
);

  logic rise;
  logic fall;
  logic pin_internal;

  // Load each flop against the other
  // The pin is rise ^ fall, so after a rising edge it shows hi and after a
  // falling edge lo, and only one XOR input changes at each edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      rise <= 1'b0;
    end else begin
      rise <= hi ^ fall;
    end
  end

  // Clear the falling flop only after the rising one
  // The pair needs a reset because an unknown state would never clear. The
  // falling flop takes it from rst_late, one clock after the rising flop, and
  // only once rise is low, so the last word before the reset leaves whole and
  // a high phase in progress ends at its falling edge. The pin then stays low,
  // lane clock included, until the first rising edge after the reset.
  always_ff @(negedge clk) begin
    if (rst_late & ~rise) begin
      fall <= 1'b0;
    end else begin
      fall <= lo ^ rise;
    end
  end

  // Drive the pin through kit cells
  // Every lane pin, clock included, uses the same two cells, so data and
  // clock leave through matched paths.
  XOR2x2_ASAP7_75t_R u_xor (
    .A(rise),
    .B(fall),
    .Y(pin_internal)
  );

  BUFx4_ASAP7_75t_R u_buffer (
    .A(pin_internal),
    .Y(pin)
  );

endmodule
