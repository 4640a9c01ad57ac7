// expect: inputs of dead cells left undriven: u_inv/A
module txsched (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, q, floating;
  INVx1_ASAP7_75t_L u_inv (.A(floating), .Y(n1));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(a), .SE(a), .SI(a), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));
endmodule
