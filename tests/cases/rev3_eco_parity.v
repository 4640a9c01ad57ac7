module rev3_change (
  input  logic [15:0] quantum,
  output logic        parity_next
);
  assign parity_next = ^quantum;
endmodule
