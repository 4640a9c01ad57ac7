module doorbell_intake
  import txsched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     core_up,

  input  logic                     doorbell_valid,
  input  logic [DOORBELL_BITS-1:0] doorbell_data,
  output logic                     doorbell_ready,

  output logic                     lookup_valid,
  input  logic                     lookup_ready,
  output logic [QP_BITS-1:0]       lookup_qp,
  output logic [CLASS_BITS-1:0]    lookup_class,
  output logic [CREDIT_BITS-1:0]   lookup_count,
  input  logic                     lookup_done,
  input  logic                     lookup_retry,

  output logic                     doorbell_bad
);

  // The pin register and the two skid entries form one three-entry queue
  // that is written straight from the pins. Entry 0 is the head.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0][QP_BITS-1:0]     entry_qp;
  logic [DEPTH-1:0][CLASS_BITS-1:0]  entry_class;
  logic [DEPTH-1:0][CREDIT_BITS-1:0] entry_count;

  logic ready_q;
  logic waiting;

  logic [QP_BITS-1:0]     in_qp;
  logic [CLASS_BITS-1:0]  in_class;
  logic [CREDIT_BITS-1:0] in_count;
  logic                   in_take;
  logic                   in_push;
  logic                   in_bad;

  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] valid_next;
  logic [1:0]       used_next;
  logic             head_valid;

  // pin fields
  assign in_qp = doorbell_data[11:0];
  assign in_class = doorbell_data[14:12];
  assign in_count = doorbell_data[31:16];

  assign doorbell_ready = ready_q && core_up;
  assign in_take = doorbell_valid && doorbell_ready;
  assign in_push = in_take && (in_count != '0);
  assign in_bad = in_take && (in_count == '0);

  // queue occupancy
  always_comb begin
    valid_shifted = lookup_done ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    valid_next = valid_shifted;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (in_push && !valid_next[slot] && ((slot == 0) || valid_shifted[slot-1])) begin
        valid_next[slot] = 1'b1;
      end
    end
    used_next = 2'(valid_next[0]) + 2'(valid_next[1]) + 2'(valid_next[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_qp <= '0;
      entry_class <= '0;
      entry_count <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      ready_q <= used_next != 2'(DEPTH);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (in_push && !valid_shifted[slot] && ((slot == 0) || valid_shifted[slot-1])) begin
          entry_qp[slot] <= in_qp;
          entry_class[slot] <= in_class;
          entry_count[slot] <= in_count;
        end else if (lookup_done && (slot < DEPTH - 1)) begin
          entry_qp[slot] <= entry_qp[slot+1];
          entry_class[slot] <= entry_class[slot+1];
          entry_count[slot] <= entry_count[slot+1];
        end
      end
    end
  end

  // lookup request
  // The head waits for the outcome of its own lookup, so doorbells keep
  // their order when one is retried. The outcome arrives registered, and
  // the next head is offered in that same cycle.
  assign head_valid = lookup_done ? entry_valid[1] : entry_valid[0];
  assign lookup_valid = head_valid && (!waiting || lookup_done || lookup_retry);
  assign lookup_qp = lookup_done ? entry_qp[1] : entry_qp[0];
  assign lookup_class = lookup_done ? entry_class[1] : entry_class[0];
  assign lookup_count = lookup_done ? entry_count[1] : entry_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (lookup_valid && lookup_ready) begin
      waiting <= 1'b1;
    end else if (lookup_done || lookup_retry) begin
      waiting <= 1'b0;
    end
  end

  // bad doorbell
  always_ff @(posedge clk) begin
    if (rst) begin
      doorbell_bad <= 1'b0;
    end else begin
      doorbell_bad <= in_bad;
    end
  end

endmodule
