module txsched (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, q;
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .SE(a), .SI(a), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));
endmodule
