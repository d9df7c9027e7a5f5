// SLVT share over the limit: three SLVT cells in five

module dpd (a, y);
  input a;
  output y;
  wire [3:0] n;
  BUFx2_ASAP7_75t_SL u_first (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_SL u_second (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_third (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_fourth (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_fifth (.A(n[3]), .Y(y));
endmodule
