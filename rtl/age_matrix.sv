module age_matrix
  import txsched_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [WINDOW_ENTRIES-1:0] ready,
  input  logic [WINDOW_ENTRIES-1:0] class_match,
  input  logic [WINDOW_ENTRIES-1:0] insert,
  output logic [WINDOW_ENTRIES-1:0] grant
);

  localparam int ENTRIES = WINDOW_ENTRIES;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // bit of the pair i < j in the upper triangle
  function automatic int pair_index(int i, int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // bit set when entry i is older than entry j (i < j)
  logic [PAIRS-1:0] older_q;
  logic [ENTRIES-1:0] class_ready;
  logic [ENTRIES-1:0] youngest;
  logic any_class_ready;

  assign class_ready = ready & class_match;
  assign any_class_ready = |class_ready;

  // masked pick
  // each row keeps two blocking terms so that the fallback to any class needs
  // no reduction of the class-ready vector in front of the matrix. an entry of
  // the chosen class looks only at older entries of that class, any other
  // entry loses to every ready entry of the chosen class and to older ones.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    logic [ENTRIES-1:0] older_than_row;
    logic class_blocked;
    logic any_blocked;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (j < i) begin : g_lower
        assign older_than_row[j] = older_q[pair_index(j, i)];
      end else if (j > i) begin : g_upper
        assign older_than_row[j] = ~older_q[pair_index(i, j)];
      end else begin : g_self
        assign older_than_row[j] = 1'b0;
      end
    end

    assign class_blocked = |(class_ready & older_than_row);
    assign any_blocked = |(ready & older_than_row);

    always_comb begin
      if (class_match[i]) begin
        grant[i] = ready[i] & ~class_blocked;
      end else begin
        grant[i] = ready[i] & ~any_class_ready & ~any_blocked;
      end
    end
  end

  // age update
  // the reset order (lower index older) only keeps the matrix transitive from
  // the start. entries take their real age when they are inserted.
  assign youngest = grant | insert;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (rst) begin
          older_q[pair_index(i, j)] <= 1'b1;
        end else begin
          older_q[pair_index(i, j)] <= (older_q[pair_index(i, j)] & ~youngest[i]) | youngest[j];
        end
      end
    end
  end

endmodule
