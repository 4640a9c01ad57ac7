// Both inputs of the spare NAND2 on the first register's QN net: the second register is no longer read.
// expect: where the change gives
module txsched (clk);
  input clk;
  wire net_a;
  wire net_b;
  wire net_y;
  SDFHx1_ASAP7_75t_L fa (.CLK(clk), .QN(net_a), .D(net_a), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L fb (.CLK(clk), .QN(net_b), .D(net_b), .SE(1'b0), .SI(1'b0));
  NAND2x1_ASAP7_75t_L spare_0_7 (.A(net_a), .B(net_a), .Y(net_y));
  SDFHx1_ASAP7_75t_L fc (.CLK(clk), .QN(), .D(net_y), .SE(1'b0), .SI(1'b0));
endmodule
