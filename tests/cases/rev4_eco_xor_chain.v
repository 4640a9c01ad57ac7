// twelve XOR2 gates between the two counters' low bits, and the clusters around them hold one XOR2 each
module rev4_change (
  input  wire doorbells_count_0_n,
  input  wire doorbells_count_1_n,
  input  wire events_count_0_n,
  input  wire events_count_1_n,
  output wire chain_end
);
  wire [10:0] link;

  XOR2x1_ASAP7_75t_L xor_0 (.A(doorbells_count_0_n), .B(events_count_0_n), .Y(link[0]));
  XOR2x1_ASAP7_75t_L xor_1 (.A(link[0]), .B(doorbells_count_1_n), .Y(link[1]));
  XOR2x1_ASAP7_75t_L xor_2 (.A(link[1]), .B(events_count_1_n), .Y(link[2]));
  XOR2x1_ASAP7_75t_L xor_3 (.A(link[2]), .B(doorbells_count_0_n), .Y(link[3]));
  XOR2x1_ASAP7_75t_L xor_4 (.A(link[3]), .B(events_count_0_n), .Y(link[4]));
  XOR2x1_ASAP7_75t_L xor_5 (.A(link[4]), .B(doorbells_count_1_n), .Y(link[5]));
  XOR2x1_ASAP7_75t_L xor_6 (.A(link[5]), .B(events_count_1_n), .Y(link[6]));
  XOR2x1_ASAP7_75t_L xor_7 (.A(link[6]), .B(doorbells_count_0_n), .Y(link[7]));
  XOR2x1_ASAP7_75t_L xor_8 (.A(link[7]), .B(events_count_0_n), .Y(link[8]));
  XOR2x1_ASAP7_75t_L xor_9 (.A(link[8]), .B(doorbells_count_1_n), .Y(link[9]));
  XOR2x1_ASAP7_75t_L xor_10 (.A(link[9]), .B(events_count_1_n), .Y(link[10]));
  XOR2x1_ASAP7_75t_L xor_11 (.A(link[10]), .B(doorbells_count_0_n), .Y(chain_end));
endmodule
