module line_state
  import txsched_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        filling_set_valid,
  input  logic [LINE_BITS-1:0]        filling_set_line,
  input  logic                        filling_clear_valid,
  input  logic [LINE_BITS-1:0]        filling_clear_line,

  input  logic                        insert_valid,
  input  logic [LINE_BITS-1:0]        insert_line,
  input  logic                        leave_valid,
  input  logic [LINE_BITS-1:0]        leave_line,
  input  logic                        issue_valid,
  input  logic                        issue_last,
  input  logic [LINE_BITS-1:0]        issue_line,

  input  logic [1:0]                  flags_valid,
  input  logic [2*LINE_BITS-1:0]      flags_line,
  input  logic [1:0]                  flags_credits_nonzero,
  input  logic [1:0]                  flags_inflight_nonzero,

  input  logic                        class_write_valid,
  input  logic [LINE_BITS-1:0]        class_write_line,
  input  logic [CLASS_BITS-1:0]       class_write_class,

  output logic [LINES-1:0]            line_pinned,
  output logic [LINES-1:0]            line_filling,
  output logic [LINES-1:0]            line_windowed,
  output logic [LINES*CLASS_BITS-1:0] line_class
);

  logic [LINES-1:0] filling;
  logic [LINES-1:0] windowed;
  logic [LINES-1:0] credits_nonzero;
  logic [LINES-1:0] inflight_nonzero;
  logic [LINES-1:0][CLASS_BITS-1:0] class_of_line;

  logic [LINES-1:0] insert_hit;
  logic [LINES-1:0] windowed_clear;

  // window set and clear
  // A line that is inserted and cleared in one cycle stays windowed, because
  // a line left pinned by mistake costs a victim while an unpinned windowed
  // line could be evicted under its own window entry.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      insert_hit[line] = insert_valid && (insert_line == LINE_BITS'(line));
      windowed_clear[line] = (leave_valid && (leave_line == LINE_BITS'(line))) || (issue_valid && issue_last && (issue_line == LINE_BITS'(line)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= '0;
      windowed <= '0;
      credits_nonzero <= '0;
      inflight_nonzero <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (filling_set_valid && (filling_set_line == LINE_BITS'(line))) begin
          filling[line] <= 1'b1;
        end else if (filling_clear_valid && (filling_clear_line == LINE_BITS'(line))) begin
          filling[line] <= 1'b0;
        end

        if (insert_hit[line]) begin
          windowed[line] <= 1'b1;
        end else if (windowed_clear[line]) begin
          windowed[line] <= 1'b0;
        end

        for (int bank = 0; bank < 2; bank++) begin
          if (flags_valid[bank] && (flags_line[bank*LINE_BITS +: LINE_BITS] == LINE_BITS'(line))) begin
            credits_nonzero[line] <= flags_credits_nonzero[bank];
            inflight_nonzero[line] <= flags_inflight_nonzero[bank];
          end
        end
      end
    end
  end

  // A line's class is written when the line is allocated, before its fill
  // can make it hit, so it is read only after that write.
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (class_write_valid && (class_write_line == LINE_BITS'(line))) begin
        class_of_line[line] <= class_write_class;
      end
    end
  end

  // outputs
  // The insert on the window's output register pins its line in the same
  // cycle, before the windowed flag is written.
  assign line_pinned = filling | windowed | credits_nonzero | inflight_nonzero | insert_hit;
  assign line_filling = filling;
  assign line_windowed = windowed;
  assign line_class = class_of_line;

endmodule
