module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stages;

  // Both edges of the reset are sampled, so the domain enters and leaves
  // reset on a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], reset_in_n};
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stages[STAGES-1];

endmodule
