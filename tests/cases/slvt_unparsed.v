// SLVT check case: a statement that is no instance cannot be counted
module slvt_unparsed (a, y);
  input a;
  output reg y;

  always @(a) y = a;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());
endmodule
