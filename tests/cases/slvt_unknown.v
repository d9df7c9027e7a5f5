// Cell without a known Vt suffix

module dpd (a, y);
  input a;
  output y;
  wire n;
  BUFx2_ASAP7_75t_R u_first (.A(a), .Y(n));
  BUFx2_ASAP7_75t_XL u_second (.A(n), .Y(y));
endmodule
