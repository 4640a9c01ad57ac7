module rev3_eco_wrapper(a_qn, b_qn, y);
  input a_qn;
  input b_qn;
  output y;
  NAND2x1_ASAP7_75t_L g1 (
    .Y(y),
    .A(a_qn),
    .B(b_qn)
  );
endmodule
