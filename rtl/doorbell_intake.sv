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

  input  logic                     retire_granted,
  input  logic [QP_BITS-1:0]       retire_qp,

  output logic                     doorbell_bad,
  output logic                     doorbell_retired
);

  // The pin register and the two skid entries form one three-entry queue
  // that is written straight from the pins. Entry 0 is the head.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0][QP_BITS-1:0]     entry_qp;
  logic [DEPTH-1:0][CLASS_BITS-1:0]  entry_class;
  logic [DEPTH-1:0][CREDIT_BITS-1:0] entry_count;
  logic [DEPTH-1:0]                  entry_retired;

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
  logic             head_retired;
  logic             head_leave;
  logic             discard;
  logic [DEPTH-1:0] retire_match;
  logic             in_retire_match;

  // pin fields
  assign in_qp = doorbell_data[11:0];
  assign in_class = doorbell_data[14:12];
  assign in_count = doorbell_data[31:16];

  assign doorbell_ready = ready_q && core_up;
  assign in_take = doorbell_valid && doorbell_ready;
  assign in_push = in_take && (in_count != '0);
  assign in_bad = in_take && (in_count == '0);

  // doorbells of a retired QP
  // Every doorbell of the QP that has not yet had its lookup is marked when
  // the retire is granted the lookup, and is dropped at the head instead of
  // looked up after the retire. A head whose lookup is out keeps its place
  // ahead of the retire and is dropped only if that lookup is retried.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      retire_match[slot] = retire_granted && (entry_qp[slot] == retire_qp);
    end
  end

  assign in_retire_match = retire_granted && (in_qp == retire_qp);
  assign discard = entry_valid[0] && entry_retired[0] && (!waiting || lookup_retry);
  assign head_leave = lookup_done || discard;

  // queue occupancy
  always_comb begin
    valid_shifted = head_leave ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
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
      entry_retired <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      ready_q <= used_next != 2'(DEPTH);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (in_push && !valid_shifted[slot] && ((slot == 0) || valid_shifted[slot-1])) begin
          entry_retired[slot] <= in_retire_match;
        end else if (head_leave && (slot < DEPTH - 1)) begin
          entry_retired[slot] <= entry_retired[slot+1] || retire_match[slot+1];
        end else begin
          entry_retired[slot] <= entry_retired[slot] || retire_match[slot];
        end
      end
    end
  end

  // entry fields, read only behind entry_valid
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (in_push && !valid_shifted[slot] && ((slot == 0) || valid_shifted[slot-1])) begin
        entry_qp[slot] <= in_qp;
        entry_class[slot] <= in_class;
        entry_count[slot] <= in_count;
      end else if (head_leave && (slot < DEPTH - 1)) begin
        entry_qp[slot] <= entry_qp[slot+1];
        entry_class[slot] <= entry_class[slot+1];
        entry_count[slot] <= entry_count[slot+1];
      end
    end
  end

  // lookup request
  // The head waits for the outcome of its own lookup, so doorbells keep
  // their order when one is retried. The outcome arrives registered, and
  // the next head is offered in that same cycle.
  assign head_valid = lookup_done ? entry_valid[1] : entry_valid[0];
  assign head_retired = lookup_done ? entry_retired[1] : entry_retired[0];
  assign lookup_valid = head_valid && !head_retired && (!waiting || lookup_done || lookup_retry);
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

  // bad and retired doorbells
  always_ff @(posedge clk) begin
    if (rst) begin
      doorbell_bad <= 1'b0;
      doorbell_retired <= 1'b0;
    end else begin
      doorbell_bad <= in_bad;
      doorbell_retired <= discard;
    end
  end

endmodule
