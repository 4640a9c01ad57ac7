module rev3_change (
  input  logic        read_data_0_d,
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [2:0]  error_status,
  output logic        read_data_0_next,
  output logic        error_pending_next
);
  assign read_data_0_next = read_data_0_d | (request & ~write & (address == 12'h000));
  assign error_pending_next = |error_status;
endmodule
