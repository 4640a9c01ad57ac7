module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // every bit is an independent level, never a bus value
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= '0;
      stage_second <= '0;
    end else begin
      stage_first <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule
