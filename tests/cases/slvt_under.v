// SLVT check case: one of five standard cells is SLVT
module slvt_under (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_fourth (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_fifth (.A(n4), .Y(y));
  fakeram7_128x64 u_macro ();
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
