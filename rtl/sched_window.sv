module sched_window
  import txsched_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [CLASSES-1:0][CREDIT_BITS-1:0] quantum,

  input  logic                                op_valid,
  input  logic [QP_BITS-1:0]                  op_qp,
  input  logic [CLASS_BITS-1:0]               op_class,
  input  logic [LINE_BITS-1:0]                op_line,
  input  logic                                op_resident,
  input  logic [CREDIT_BITS-1:0]              op_count,
  input  logic [CREDIT_BITS-1:0]              op_credits,
  input  logic [CREDIT_BITS-1:0]              op_room,
  input  logic                                op_may_insert,
  input  logic                                op_final,

  input  logic                                fill_valid,
  input  logic [QP_BITS-1:0]                  fill_qp,

  input  logic                                rewind_valid,
  input  logic [QP_BITS-1:0]                  rewind_qp,

  input  logic                                pick_enable,
  input  logic [1:0]                          bank_avoid,
  input  logic [1:0]                          bank_block,

  output logic                                issue_valid,
  output logic [QP_BITS-1:0]                  issue_qp,
  output logic [CLASS_BITS-1:0]               issue_class,
  output logic [LINE_BITS-1:0]                issue_line,
  output logic                                issue_last,

  output logic                                reject_valid,
  output logic [QP_BITS-1:0]                  reject_qp,
  output logic                                reject_set_bitmap,

  output logic                                insert_valid,
  output logic [LINE_BITS-1:0]                insert_line,
  output logic                                leave_valid,
  output logic [LINE_BITS-1:0]                leave_line,

  output logic [$clog2(WINDOW_ENTRIES):0]     free_entries
);

  localparam int ENTRIES = WINDOW_ENTRIES;
  localparam int EIDX = $clog2(WINDOW_ENTRIES);

  // entry state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] resident_q;
  logic [ENTRIES-1:0] ready_q;
  logic [ENTRIES-1:0] release_q;
  logic [CREDIT_BITS-1:0] allowance_q [ENTRIES];
  logic [QP_BITS-1:0] qp_q [ENTRIES];
  logic [CLASS_BITS-1:0] class_q [ENTRIES];
  logic [LINE_BITS-1:0] line_q [ENTRIES];

  // pick state
  logic [ENTRIES-1:0] grant_q;
  logic served_q;
  logic [1:0] bank_ready_q;
  logic [CLASSES-1:0] class_ready_q;

  logic [ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] pick_ready;
  logic [ENTRIES-1:0] class_match;
  logic [CLASSES-1:0] next_choice;
  logic [1:0] bank_ok;

  // match buses
  logic [ENTRIES-1:0] op_same;
  logic [ENTRIES-1:0] op_hit;
  logic [ENTRIES-1:0] fill_hit;
  logic [ENTRIES-1:0] rewind_hit;
  logic op_matched;
  logic rewind_any;
  logic picked_same;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign op_same[i] = qp_q[i] == op_qp;
    assign op_hit[i] = op_valid & valid_q[i] & op_same[i];
    assign fill_hit[i] = fill_valid & valid_q[i] & (qp_q[i] == fill_qp);
    assign rewind_hit[i] = rewind_valid & valid_q[i] & (qp_q[i] == rewind_qp);
  end

  assign op_matched = |op_hit;
  assign rewind_any = |rewind_hit;

  // the pick of the previous cycle is not yet in the pipe's credits and room,
  // so an op of the same QP takes it off here
  assign picked_same = |(grant_q & op_same);

  // merge arithmetic
  logic [CREDIT_BITS-1:0] hit_allowance;
  logic [CREDIT_BITS:0] hit_sum;
  logic [CREDIT_BITS-1:0] merged_raw;
  logic [CREDIT_BITS-1:0] merged;
  logic merged_zero;
  logic merged_one;

  always_comb begin
    hit_allowance = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_allowance |= allowance_q[i] & {CREDIT_BITS{op_hit[i]}};
    end
  end

  assign hit_sum = {1'b0, hit_allowance} + {1'b0, op_count};

  always_comb begin
    if (hit_allowance >= op_room) begin
      merged_raw = hit_allowance;
    end else if (hit_sum > {1'b0, op_room}) begin
      merged_raw = op_room;
    end else begin
      merged_raw = hit_sum[CREDIT_BITS-1:0];
    end
  end

  assign merged = merged_raw - CREDIT_BITS'(picked_same);
  assign merged_zero = merged == '0;
  assign merged_one = merged == CREDIT_BITS'(1);

  // insert decision
  logic [CREDIT_BITS-1:0] insert_limit;
  logic [CREDIT_BITS-1:0] insert_allowance;
  logic insert_nonzero;
  logic insert_go;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] insert_entry;
  logic reject;

  assign insert_limit = (op_credits < op_room) ? op_credits : op_room;

  always_comb begin
    if (picked_same && insert_limit != '0) begin
      insert_allowance = insert_limit - 1'b1;
    end else begin
      insert_allowance = insert_limit;
    end
  end

  assign insert_nonzero = insert_allowance != '0;
  assign free = ~valid_q;
  assign first_free = free & (~free + 1'b1);
  assign insert_go = op_valid & ~op_matched & op_may_insert & (|free) & (~op_resident | insert_nonzero);
  assign insert_entry = first_free & {ENTRIES{insert_go}};
  assign reject = op_valid & ~op_matched & ~insert_go;

  // deferred frees
  // a final merge that leaves an entry empty only marks it. marked entries are
  // freed one per cycle in cycles without a rewind flush, because both report
  // on the single leave port.
  logic [ENTRIES-1:0] release_candidates;
  logic [ENTRIES-1:0] release_entry;

  assign release_candidates = release_q & ~op_hit;
  assign release_entry = release_candidates & (~release_candidates + 1'b1) & {ENTRIES{~rewind_any}};

  // pending pick decrement
  // the allowance register lags the pick by one cycle, which keeps the 16-bit
  // arithmetic out of the pick loop. the entry picked last cycle holds one
  // more than its true allowance until it is rewritten here.
  logic [CREDIT_BITS-1:0] picked_allowance;
  logic [CREDIT_BITS-1:0] picked_decrement;

  always_comb begin
    picked_allowance = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      picked_allowance |= allowance_q[i] & {CREDIT_BITS{grant_q[i]}};
    end
  end

  assign picked_decrement = picked_allowance - 1'b1;

  // entry next state
  logic [ENTRIES-1:0] valid_d;
  logic [ENTRIES-1:0] resident_d;
  logic [ENTRIES-1:0] ready_d;
  logic [ENTRIES-1:0] release_d;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic merge_here;
    logic true_zero;
    logic true_one;
    logic after_zero;
    logic after_one;
    logic live;
    logic resident_now;
    logic ready_unpicked;
    logic ready_picked;
    logic [CREDIT_BITS-1:0] allowance_d;

    assign merge_here = op_hit[i] & op_resident;

    // true allowance is allowance_q - grant_q
    assign true_zero = (allowance_q[i][CREDIT_BITS-1:1] == '0) & (~allowance_q[i][0] | grant_q[i]);
    assign true_one = grant_q[i] ? (allowance_q[i] == CREDIT_BITS'(2)) : (allowance_q[i] == CREDIT_BITS'(1));

    assign after_zero = merge_here ? merged_zero : true_zero;
    assign after_one = merge_here ? merged_one : true_one;

    assign live = valid_q[i] & ~rewind_hit[i] & ~release_entry[i];
    assign resident_now = resident_q[i] | fill_hit[i];
    assign ready_unpicked = live & resident_now & ~after_zero;
    assign ready_picked = live & ~after_one;

    always_comb begin
      if (insert_entry[i]) begin
        valid_d[i] = 1'b1;
        resident_d[i] = op_resident;
        ready_d[i] = op_resident;
        release_d[i] = 1'b0;
      end else begin
        valid_d[i] = live & ~(grant[i] & after_one);
        resident_d[i] = resident_now;
        ready_d[i] = grant[i] ? ready_picked : ready_unpicked;
        release_d[i] = live & (merge_here ? merged_zero & (op_final | release_q[i]) : release_q[i]);
      end
    end

    always_comb begin
      if (insert_entry[i]) begin
        allowance_d = op_resident ? insert_allowance : '0;
      end else if (merge_here) begin
        allowance_d = merged;
      end else begin
        allowance_d = picked_decrement;
      end
    end

    always_ff @(posedge clk) begin
      resident_q[i] <= resident_d[i];
    end

    // allowance, written on insert, merge and the pick decrement
    logic allowance_clk;
    logic [CREDIT_BITS-1:0] allowance_reg;

    clock_gate u_allowance_gate (
      .clk       (clk),
      .enable    (insert_entry[i] | merge_here | grant_q[i]),
      .scan_en   (scan_en),
      .gated_clk (allowance_clk)
    );

    always_ff @(posedge allowance_clk) begin
      allowance_reg <= allowance_d;
    end

    assign allowance_q[i] = allowance_reg;

    // payload, written on insert only
    logic payload_clk;

    clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (insert_entry[i]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    logic [QP_BITS-1:0] qp_reg;
    logic [CLASS_BITS-1:0] class_reg;
    logic [LINE_BITS-1:0] line_reg;

    always_ff @(posedge payload_clk) begin
      qp_reg <= op_qp;
      class_reg <= op_class;
      line_reg <= op_line;
    end

    assign qp_q[i] = qp_reg;
    assign class_q[i] = class_reg;
    assign line_q[i] = line_reg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      ready_q <= '0;
      release_q <= '0;
    end else begin
      valid_q <= valid_d;
      ready_q <= ready_d;
      release_q <= release_d;
    end
  end

  // pick masks
  // bank_ok arrives late in the pick cycle and only gates the registered ready
  // flags
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ok[b] = pick_enable & ~bank_block[b] & ~(bank_avoid[b] & bank_ready_q[1-b]);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick
    assign pick_ready[i] = ready_q[i] & bank_ok[line_q[i][0]];
  end

  // class match, registered against the arbiter's next choice
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_entry[i]) begin
        class_match[i] <= next_choice[op_class];
      end else begin
        class_match[i] <= next_choice[class_q[i]];
      end
    end
  end

  age_matrix u_age_matrix (
    .clk         (clk),
    .rst         (rst),
    .ready       (pick_ready),
    .class_match (class_match),
    .insert      (insert_entry),
    .grant       (grant)
  );

  // ready summaries
  logic [1:0] bank_ready_d;
  logic [CLASSES-1:0] class_ready_d;

  always_comb begin
    bank_ready_d = '0;
    class_ready_d = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bank_ready_d[line_q[i][0]] |= ready_q[i];
      class_ready_d[class_q[i]] |= ready_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready_q <= '0;
      class_ready_q <= '0;
    end else begin
      bank_ready_q <= bank_ready_d;
      class_ready_q <= class_ready_d;
    end
  end

  class_arbiter u_class_arbiter (
    .clk         (clk),
    .rst         (rst),
    .quantum     (quantum),
    .class_ready (class_ready_q),
    .served      (served_q),
    .next_choice (next_choice)
  );

  // grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      served_q <= 1'b0;
    end else begin
      grant_q <= grant;
      served_q <= |(grant & class_match);
    end
  end

  // issue mux
  always_comb begin
    issue_qp = '0;
    issue_class = '0;
    issue_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      issue_qp |= qp_q[i] & {QP_BITS{grant_q[i]}};
      issue_class |= class_q[i] & {CLASS_BITS{grant_q[i]}};
      issue_line |= line_q[i] & {LINE_BITS{grant_q[i]}};
    end
  end

  assign issue_valid = |grant_q;
  // a rewind flush of the picked entry in the pick cycle also shows as last
  assign issue_last = |(grant_q & ~valid_q);

  // leave line
  logic [ENTRIES-1:0] leave_entry;
  logic [LINE_BITS-1:0] leave_line_d;

  assign leave_entry = rewind_hit | release_entry;

  always_comb begin
    leave_line_d = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      leave_line_d |= line_q[i] & {LINE_BITS{leave_entry[i]}};
    end
  end

  // free count
  // inserts of this cycle are taken off at once and frees show a cycle late,
  // so the count never runs ahead of the entries
  logic [EIDX:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count += (EIDX + 1)'(free[i]);
    end
  end

  // reports
  always_ff @(posedge clk) begin
    if (rst) begin
      reject_valid <= 1'b0;
      reject_set_bitmap <= 1'b0;
      insert_valid <= 1'b0;
      leave_valid <= 1'b0;
      free_entries <= (EIDX + 1)'(ENTRIES);
    end else begin
      reject_valid <= reject;
      reject_set_bitmap <= reject & op_resident & insert_nonzero;
      insert_valid <= insert_go;
      leave_valid <= |leave_entry;
      free_entries <= free_count - (EIDX + 1)'(insert_go);
    end
  end

  always_ff @(posedge clk) begin
    reject_qp <= op_qp;
    insert_line <= op_line;
    leave_line <= leave_line_d;
  end

endmodule
