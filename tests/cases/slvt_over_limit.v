// check: slvt_share
// expect: FAIL over the limit
// four cells, two of them SLVT, and a filler that is not counted
module slvt_over_limit (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_4 (.A(n3), .Y(y));
  FILLER_ASAP7_75t_L u_5 ();
endmodule
