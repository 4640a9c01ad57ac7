module go_back_n
  import txsched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_up,

  input  logic                  ack_valid,
  input  logic [EVENT_BITS-1:0] ack_data,
  output logic                  ack_ready,

  output logic                  event_valid,
  input  logic                  event_ready,
  output logic [QP_BITS-1:0]    event_qp,
  output logic [1:0]            event_kind,
  output logic [PSN_BITS-1:0]   event_psn,

  input  logic                  event_taken,
  input  logic                  event_miss,
  input  logic [4:0]            resend_free,

  input  logic                  pipe_event_dropped,
  output logic                  event_dropped
);

  localparam int DEPTH = 8;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // pin register
  logic                ready_flop;
  logic                pin_valid;
  logic [QP_BITS-1:0]  pin_qp;
  logic [1:0]          pin_kind;
  logic [PSN_BITS-1:0] pin_psn;

  assign ack_ready = ready_flop & core_up;

  // reserved fields are not registered
  logic unused_reserved;

  assign unused_reserved = ^{ack_data[47:40], ack_data[15:14]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ack_valid & ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid & ack_ready) begin
      pin_qp <= ack_data[11:0];
      pin_kind <= ack_data[13:12];
      pin_psn <= ack_data[39:16];
    end
  end

  // event queue, entry 0 is the head
  logic [DEPTH-1:0]    entry_valid;
  logic [QP_BITS-1:0]  entry_qp   [DEPTH];
  logic [1:0]          entry_kind [DEPTH];
  logic [PSN_BITS-1:0] entry_psn  [DEPTH];
  logic [COUNT_BITS-1:0] count;

  // merge target
  // The head is never a merge target because it is being offered and its
  // psn must stay stable until the lookup takes it.
  logic [DEPTH-1:0]         same_qp;
  logic                     target_found;
  logic [$clog2(DEPTH)-1:0] target;
  logic                     merge;
  logic [PSN_BITS-1:0]      psn_difference;
  logic                     pin_newer;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_qp[i] = (i != 0) && entry_valid[i] && (entry_qp[i] == pin_qp);
    end
    target_found = 1'b0;
    target = '0;
    for (int i = 1; i < DEPTH; i++) begin
      if (same_qp[i]) begin
        target_found = 1'b1;
        target = i[$clog2(DEPTH)-1:0];
      end
    end
  end

  assign merge = pin_valid && (pin_kind == EVENT_ACK) && target_found && (entry_kind[target] == EVENT_ACK);

  // serial number comparison
  assign psn_difference = pin_psn - entry_psn[target];
  assign pin_newer = (psn_difference != '0) && !psn_difference[PSN_BITS-1];

  // rewind gate
  // A rewind is offered only while the resend table can take every event
  // that may still reach the pipe, so a full table never holds up the
  // side-op stream.
  logic [4:0] events_in_flight;
  logic       rewind_allowed;
  logic       head_is_rewind;
  logic       dequeue;
  logic       append;

  assign head_is_rewind = (entry_kind[0] == EVENT_NAK) || (entry_kind[0] == EVENT_TIMEOUT);
  assign rewind_allowed = events_in_flight < resend_free;
  assign event_valid = entry_valid[0] && (!head_is_rewind || rewind_allowed);
  assign event_qp = entry_qp[0];
  assign event_kind = entry_kind[0];
  assign event_psn = entry_psn[0];

  assign dequeue = event_valid && event_ready;
  assign append = pin_valid && (pin_kind != 2'd3) && !merge;

  // drop count
  // A reserved kind here, a lookup miss and a pipe drop can meet in one
  // cycle. The extra ones are carried and counted in later cycles.
  logic       reserved_dropped;
  logic [2:0] drop_backlog;
  logic [2:0] drop_total;

  assign reserved_dropped = pin_valid && (pin_kind == 2'd3);
  assign drop_total = drop_backlog + {2'b00, reserved_dropped} + {2'b00, event_miss} + {2'b00, pipe_event_dropped};

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_backlog <= '0;
      event_dropped <= 1'b0;
    end else begin
      drop_backlog <= drop_total - {2'b00, drop_total != '0};
      event_dropped <= drop_total != '0;
    end
  end

  // queue update
  logic [DEPTH-1:0]      merged_valid;
  logic [PSN_BITS-1:0]   merged_psn [DEPTH];
  logic [COUNT_BITS-1:0] count_shifted;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      merged_valid[i] = entry_valid[i];
      merged_psn[i] = entry_psn[i];
    end
    if (merge && pin_newer) begin
      merged_psn[target] = pin_psn;
    end
  end

  assign count_shifted = count - {{(COUNT_BITS-1){1'b0}}, dequeue};
  assign count_next = count_shifted + {{(COUNT_BITS-1){1'b0}}, append};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (dequeue) begin
          if (i < DEPTH - 1) begin
            entry_valid[i] <= merged_valid[i+1];
          end else begin
            entry_valid[i] <= 1'b0;
          end
        end
        if (append && (count_shifted == i[COUNT_BITS-1:0])) begin
          entry_valid[i] <= 1'b1;
        end
      end
      count <= count_next;
    end
  end

  // entry fields, read only behind entry_valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (dequeue) begin
        if (i < DEPTH - 1) begin
          entry_qp[i] <= entry_qp[i+1];
          entry_kind[i] <= entry_kind[i+1];
          entry_psn[i] <= merged_psn[i+1];
        end
      end else begin
        entry_psn[i] <= merged_psn[i];
      end
      if (append && (count_shifted == i[COUNT_BITS-1:0])) begin
        entry_qp[i] <= pin_qp;
        entry_kind[i] <= pin_kind;
        entry_psn[i] <= pin_psn;
      end
    end
  end

  // ready for the next beat
  // A beat taken now is appended in the next cycle, so the flop counts it
  // before the queue shows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= ({1'b0, count_next} + {{COUNT_BITS{1'b0}}, ack_ready}) < (COUNT_BITS+1)'(DEPTH);
    end
  end

  // events between the lookup and the pipe
  logic [5:0] events_in_flight_next;

  assign events_in_flight_next = {1'b0, events_in_flight} + {5'd0, dequeue} - {5'd0, event_taken} - {5'd0, event_miss};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_in_flight <= '0;
    end else begin
      events_in_flight <= events_in_flight_next[5] ? '0 : events_in_flight_next[4:0];
    end
  end

endmodule
