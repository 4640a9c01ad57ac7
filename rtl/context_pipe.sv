module context_pipe
  import txsched_pkg::*;
#(
  parameter int DESCRIPTOR_SLOT_BITS = 3
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [CREDIT_BITS-1:0]          inflight_limit,
  input  logic                            pause,

  input  logic                            issue_valid,
  input  logic [QP_BITS-1:0]              issue_qp,
  input  logic [CLASS_BITS-1:0]           issue_class,
  input  logic [LINE_BITS-1:0]            issue_line,
  input  logic                            issue_last,

  output logic                            pick_enable,
  output logic [1:0]                      bank_avoid,
  output logic [1:0]                      bank_block,

  input  logic                            side_valid,
  output logic                            side_ready,
  input  logic [2:0]                      side_kind,
  input  logic [QP_BITS-1:0]              side_qp,
  input  logic [CLASS_BITS-1:0]           side_class,
  input  logic [LINE_BITS-1:0]            side_line,
  input  logic [CREDIT_BITS-1:0]          side_count,
  input  logic [PSN_BITS-1:0]             side_psn,
  input  logic                            side_final,
  input  logic [HOT_BITS-1:0]             side_hot,
  input  logic [STATIC_BITS-1:0]          side_static,
  input  logic                            side_victim_valid,
  input  logic [QP_BITS-1:0]              side_victim_qp,

  output logic                            op_valid,
  output logic [QP_BITS-1:0]              op_qp,
  output logic [CLASS_BITS-1:0]           op_class,
  output logic [LINE_BITS-1:0]            op_line,
  output logic                            op_resident,
  output logic [CREDIT_BITS-1:0]          op_count,
  output logic [CREDIT_BITS-1:0]          op_credits,
  output logic [CREDIT_BITS-1:0]          op_room,
  output logic                            op_may_insert,
  output logic                            op_final,

  output logic                            rewind_valid,
  output logic [QP_BITS-1:0]              rewind_qp,
  output logic                            retire_applied,

  input  logic                            bitmap_empty,
  input  logic                            set_room,
  output logic                            side_set_valid,
  output logic [QP_BITS-1:0]              side_set_qp,
  output logic                            issue_set_valid,
  output logic [QP_BITS-1:0]              issue_set_qp,

  input  logic [LINES-1:0]                line_windowed,

  output logic                            write_back_valid,
  output logic [QP_BITS-1:0]              write_back_qp,
  output logic [PSN_BITS-1:0]             write_back_psn,

  output logic [1:0]                      flags_valid,
  output logic [2*LINE_BITS-1:0]          flags_line,
  output logic [1:0]                      flags_credits_nonzero,
  output logic [1:0]                      flags_inflight_nonzero,

  output logic [5:0]                      busy_lines_valid,
  output logic [6*LINE_BITS-1:0]          busy_lines,

  output logic                            event_taken,
  output logic [4:0]                      resend_free,

  input  logic [DESCRIPTOR_SLOT_BITS-1:0] descriptor_free,
  output logic                            descriptor_push,
  output logic [DESCRIPTOR_BITS-1:0]      descriptor_push_data,

  input  logic                            doorbell_zero_dropped,
  input  logic                            doorbell_retired,
  output logic                            doorbell_dropped,
  output logic                            event_dropped
);

  // side-op kinds
  localparam logic [2:0] SIDE_CREDIT = 3'd0;
  localparam logic [2:0] SIDE_INSERT = 3'd1;
  localparam logic [2:0] SIDE_ACK = 3'd2;
  localparam logic [2:0] SIDE_NAK = 3'd3;
  localparam logic [2:0] SIDE_TIMEOUT = 3'd4;
  localparam logic [2:0] SIDE_FILL = 3'd5;
  localparam logic [2:0] SIDE_VICTIM = 3'd6;
  localparam logic [2:0] SIDE_RETIRE = 3'd7;

  // A side op that loses its bank this many cycles in a row blocks the
  // next pick of that bank.
  localparam int WAIT_LIMIT = 7;

  localparam int RESEND_BITS = $clog2(RESEND_ENTRIES);

  // effective limit, 0 reads as 1
  logic [CREDIT_BITS-1:0] limit;

  assign limit = (inflight_limit == '0) ? CREDIT_BITS'(1) : inflight_limit;

  // side-op hold register
  logic                   hold_valid;
  logic [2:0]             hold_kind;
  logic [QP_BITS-1:0]     hold_qp;
  logic [CLASS_BITS-1:0]  hold_class;
  logic [LINE_BITS-1:0]   hold_line;
  logic [CREDIT_BITS-1:0] hold_count;
  logic [PSN_BITS-1:0]    hold_psn;
  logic                   hold_final;
  logic                   hold_victim_valid;
  logic [QP_BITS-1:0]     hold_victim_qp;
  logic [2:0]             wait_count;

  // fill sequencing
  // The window picks nothing in the cycle before a fill is taken, so the
  // fill owns the three single-port static macros when it enters the pipe.
  logic [1:0] fill_state;
  logic       fill_start;

  localparam logic [1:0] FILL_IDLE = 2'd0;
  localparam logic [1:0] FILL_WAIT = 2'd1;
  localparam logic [1:0] FILL_GO = 2'd2;

  assign fill_start = side_valid && (side_kind == SIDE_FILL) && !hold_valid && (fill_state == FILL_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_start) begin
            fill_state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          fill_state <= FILL_GO;
        end
        default: begin
          if (side_valid && side_ready) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // retire sequencing
  // Picks of the retire's bank stop from the cycle before it enters P0 until
  // its window entry is gone, so every issue of its line is ahead of it in
  // the pipe and none merges with it. The hold register is empty from the
  // start, so step 2 always takes the retire.
  logic [2:0] retire_step;
  logic       retire_bank;
  logic       retire_start;
  logic       retire_block_next;

  assign retire_start = side_valid && (side_kind == SIDE_RETIRE) && !hold_valid && (retire_step == 3'd0);
  assign retire_block_next = retire_start || (retire_step != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_step <= 3'd0;
      retire_bank <= 1'b0;
    end else begin
      if (retire_start) begin
        retire_bank <= side_line[0];
      end
      if (retire_block_next) begin
        retire_step <= (retire_step == 3'd4) ? 3'd0 : retire_step + 3'd1;
      end
    end
  end

  always_comb begin
    if (side_kind == SIDE_FILL) begin
      side_ready = !hold_valid && (fill_state == FILL_GO);
    end else if (side_kind == SIDE_RETIRE) begin
      side_ready = !hold_valid && (retire_step == 3'd2);
    end else begin
      side_ready = !hold_valid && set_room;
    end
  end

  // candidate side op
  logic                   take;
  logic                   cand_valid;
  logic [2:0]             cand_kind;
  logic [QP_BITS-1:0]     cand_qp;
  logic [CLASS_BITS-1:0]  cand_class;
  logic [LINE_BITS-1:0]   cand_line;
  logic [CREDIT_BITS-1:0] cand_count;
  logic [PSN_BITS-1:0]    cand_psn;
  logic                   cand_final;
  logic                   cand_victim_valid;
  logic [QP_BITS-1:0]     cand_victim_qp;
  logic                   cand_rewind;
  logic                   cand_conflict;
  logic                   cand_blocked;
  logic                   cand_go;

  assign take = side_valid && side_ready;
  assign cand_valid = hold_valid || take;
  assign cand_kind = hold_valid ? hold_kind : side_kind;
  assign cand_qp = hold_valid ? hold_qp : side_qp;
  assign cand_class = hold_valid ? hold_class : side_class;
  assign cand_line = hold_valid ? hold_line : side_line;
  assign cand_count = hold_valid ? hold_count : side_count;
  assign cand_psn = hold_valid ? hold_psn : side_psn;
  assign cand_final = hold_valid ? hold_final : side_final;
  assign cand_victim_valid = hold_valid ? hold_victim_valid : side_victim_valid;
  assign cand_victim_qp = hold_valid ? hold_victim_qp : side_victim_qp;
  assign cand_rewind = (cand_kind == SIDE_NAK) || (cand_kind == SIDE_TIMEOUT);

  assign event_taken = take && ((side_kind == SIDE_ACK) || (side_kind == SIDE_NAK) || (side_kind == SIDE_TIMEOUT));

  // resend table state used by the slot rule
  logic [RESEND_ENTRIES-1:0] resend_valid;
  logic [LINE_BITS-1:0]      resend_line  [RESEND_ENTRIES];
  logic [CREDIT_BITS-1:0]    resend_count [RESEND_ENTRIES];
  logic [RESEND_BITS:0]      resend_free_count;

  always_comb begin
    resend_free_count = '0;
    for (int i = 0; i < RESEND_ENTRIES; i++) begin
      resend_free_count = resend_free_count + {{RESEND_BITS{1'b0}}, !resend_valid[i]};
    end
  end

  // slot rule
  logic [1:0] p0_issue;
  logic [1:0] p0_side;
  logic [1:0] p0_valid;
  logic [LINE_BITS-1:0] p0_line [2];
  logic       side_p1_valid;
  logic       side_p1_bank;
  logic [2:0] side_p1_kind;
  logic       p1_rewind;

  assign p1_rewind = side_p1_valid && ((side_p1_kind == SIDE_NAK) || (side_p1_kind == SIDE_TIMEOUT));
  assign cand_conflict = issue_valid && (issue_line[0] == cand_line[0]) && (issue_line != cand_line);
  assign cand_blocked = cand_rewind && (resend_free_count <= {{RESEND_BITS{1'b0}}, p1_rewind});
  assign cand_go = cand_valid && !cand_conflict && !cand_blocked;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      p0_issue[b] = issue_valid && (issue_line[0] == b[0]);
      p0_side[b] = cand_go && (cand_line[0] == b[0]);
      p0_valid[b] = p0_issue[b] || p0_side[b];
      p0_line[b] = p0_issue[b] ? issue_line : cand_line;
    end
  end

  // hold register
  logic hold_next_valid;
  logic [2:0] wait_count_next;

  assign hold_next_valid = cand_valid && !cand_go;
  assign wait_count_next = !hold_next_valid ? 3'd0 : (wait_count == 3'd7) ? wait_count : wait_count + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_victim_valid <= 1'b0;
      wait_count <= '0;
    end else begin
      hold_valid <= hold_next_valid;
      wait_count <= wait_count_next;
      if (take && !cand_go) begin
        hold_victim_valid <= side_victim_valid;
      end
    end
  end

  // held fields, read only behind hold_valid
  always_ff @(posedge clk) begin
    if (take && !cand_go) begin
      hold_kind <= side_kind;
      hold_qp <= side_qp;
      hold_class <= side_class;
      hold_line <= side_line;
      hold_count <= side_count;
      hold_psn <= side_psn;
      hold_final <= side_final;
      hold_victim_qp <= side_victim_qp;
    end
  end

  // hot macros
  logic [1:0]          hot_read_enable;
  logic [6:0]          hot_read_address [2];
  logic [HOT_BITS-1:0] hot_read_data [2];
  logic [1:0]          hot_write_enable;
  logic [6:0]          hot_write_address [2];
  logic [HOT_BITS-1:0] hot_write_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hot_read_enable[b] = p0_valid[b];
      hot_read_address[b] = p0_line[b][7:1];
    end
  end

  sram_128x64_1r1w u_hot_ram_0 (
    .clk           (clk),
    .read_enable   (hot_read_enable[0]),
    .read_address  (hot_read_address[0]),
    .read_data     (hot_read_data[0]),
    .write_enable  (hot_write_enable[0]),
    .write_address (hot_write_address[0]),
    .write_data    (hot_write_data[0]),
    .write_mask    ({HOT_BITS{1'b1}})
  );

  sram_128x64_1r1w u_hot_ram_1 (
    .clk           (clk),
    .read_enable   (hot_read_enable[1]),
    .read_address  (hot_read_address[1]),
    .read_data     (hot_read_data[1]),
    .write_enable  (hot_write_enable[1]),
    .write_address (hot_write_address[1]),
    .write_data    (hot_write_data[1]),
    .write_mask    ({HOT_BITS{1'b1}})
  );

  // static macros
  // Issues read them at P0. A fill writes all three words at P0, in a
  // cycle the window was kept from picking.
  logic                 static_enable;
  logic                 static_write;
  logic [LINE_BITS-1:0] static_address;
  logic [63:0]          static_read_data [3];
  logic                 fill_go;

  assign fill_go = cand_go && !hold_valid && (side_kind == SIDE_FILL);
  assign static_enable = issue_valid || fill_go;
  assign static_write = fill_go;
  assign static_address = fill_go ? side_line : issue_line;

  sram_256x64_1rw u_static_ram_0 (
    .clk          (clk),
    .enable       (static_enable),
    .write_enable (static_write),
    .address      (static_address),
    .write_data   (side_static[63:0]),
    .read_data    (static_read_data[0])
  );

  sram_256x64_1rw u_static_ram_1 (
    .clk          (clk),
    .enable       (static_enable),
    .write_enable (static_write),
    .address      (static_address),
    .write_data   (side_static[127:64]),
    .read_data    (static_read_data[1])
  );

  sram_256x64_1rw u_static_ram_2 (
    .clk          (clk),
    .enable       (static_enable),
    .write_enable (static_write),
    .address      (static_address),
    .write_data   (side_static[191:128]),
    .read_data    (static_read_data[2])
  );

  // P1 registers, per bank
  logic [1:0]           p1_valid;
  logic [LINE_BITS-1:0] p1_line [2];
  logic [1:0]           p1_forward;

  // P1 registers, shared: one side op and one issue per cycle at most
  logic                   side_p1_victim_valid;
  logic [QP_BITS-1:0]     side_p1_qp;
  logic [CLASS_BITS-1:0]  side_p1_class;
  logic [CREDIT_BITS-1:0] side_p1_count;
  logic [PSN_BITS-1:0]    side_p1_psn;
  logic [PSN_BITS-1:0]    side_p1_psn_next;
  logic                   side_p1_final;
  logic [HOT_BITS-1:0]    side_p1_hot;
  logic [QP_BITS-1:0]     side_p1_victim_qp;
  logic                   issue_p1_valid;
  logic                   issue_p1_bank;
  logic [QP_BITS-1:0]     issue_p1_qp;
  logic [CLASS_BITS-1:0]  issue_p1_class;
  logic                   issue_p1_last;

  // R1 registers, per bank
  logic [1:0]           r1_valid;
  logic [LINE_BITS-1:0] r1_line [2];
  logic [HOT_BITS-1:0]  r1_hot  [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= '0;
      p1_forward <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        p1_valid[b] <= p0_valid[b];
        p1_forward[b] <= p1_valid[b] && (p1_line[b] == p0_line[b]);
      end
    end
  end

  // The line of an empty bank slot is unknown, so p1_line is read only
  // behind p1_valid.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      p1_line[b] <= p0_line[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_p1_valid <= 1'b0;
      side_p1_victim_valid <= 1'b0;
      issue_p1_valid <= 1'b0;
    end else begin
      side_p1_valid <= cand_go;
      if (cand_go) begin
        side_p1_victim_valid <= cand_victim_valid;
      end
      issue_p1_valid <= issue_valid;
    end
  end

  // P1 fields, read only behind side_p1_valid and issue_p1_valid
  always_ff @(posedge clk) begin
    if (cand_go) begin
      side_p1_bank <= cand_line[0];
      side_p1_kind <= cand_kind;
      side_p1_qp <= cand_qp;
      side_p1_class <= cand_class;
      side_p1_count <= cand_count;
      side_p1_psn <= cand_psn;
      side_p1_psn_next <= cand_psn + 1'b1;
      side_p1_final <= cand_final;
      side_p1_hot <= side_hot;
      side_p1_victim_qp <= cand_victim_qp;
    end
    if (issue_valid) begin
      issue_p1_bank <= issue_line[0];
      issue_p1_qp <= issue_qp;
      issue_p1_class <= issue_class;
      issue_p1_last <= issue_last;
    end
  end

  // P1 read-modify-write
  // The side update is applied first, then an issue of the same line. The
  // macro read leaves little of the cycle, so every result is prepared for
  // both outcomes of the range and overflow checks and chosen last.
  logic [HOT_BITS-1:0] hot_in [2];
  logic [1:0]          has_side;
  logic [1:0]          has_issue;
  logic                side_bank;
  logic                issue_bank;
  logic                merged;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hot_in[b] = p1_forward[b] ? r1_hot[b] : hot_read_data[b];
      has_side[b] = side_p1_valid && (side_p1_bank == b[0]);
      has_issue[b] = issue_p1_valid && (issue_p1_bank == b[0]);
    end
  end

  assign side_bank = side_p1_bank;
  assign issue_bank = issue_p1_bank;
  // registered on its own, since it steers every candidate of the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      merged <= 1'b0;
    end else begin
      merged <= cand_go && issue_valid && (issue_line[0] == cand_line[0]);
    end
  end

  // side word
  logic [HOT_BITS-1:0]    side_in;
  logic [PSN_BITS-1:0]    next_psn;
  logic [PSN_BITS-1:0]    oldest_psn;
  logic [CREDIT_BITS-1:0] credits;
  logic [PSN_BITS-1:0]    in_flight;

  assign side_in = hot_in[side_bank];
  assign next_psn = side_in[23:0];
  assign oldest_psn = side_in[47:24];
  assign credits = side_in[63:48];
  assign in_flight = next_psn - oldest_psn;

  // range check
  // (psn - oldest) < (next - oldest) modulo 2^24, from three compares in
  // parallel instead of two subtractions in a row.
  logic psn_below_oldest;
  logic next_below_oldest;
  logic psn_below_next;
  logic psn_outstanding;
  logic in_flight_nonzero;

  assign psn_below_oldest = side_p1_psn < oldest_psn;
  assign next_below_oldest = next_psn < oldest_psn;
  assign psn_below_next = side_p1_psn < next_psn;
  assign psn_outstanding = (psn_below_oldest == next_below_oldest) ? psn_below_next : next_below_oldest;
  assign in_flight_nonzero = next_psn != oldest_psn;

  // overflow check
  // In flight never exceeds the 16-bit limit, so credits + count + in
  // flight is formed as one sum over 16-bit fields. The sum carries an
  // extra 2^16 unless the low halves of the psns wrapped.
  logic [CREDIT_BITS+1:0] overflow_sum;
  logic                   low_wrapped;
  logic                   doorbell_over;

  assign overflow_sum = {2'b00, credits} + {2'b00, side_p1_count} + {2'b00, next_psn[15:0]} + {2'b00, ~oldest_psn[15:0]} + 18'd1;
  assign low_wrapped = next_psn[15:0] < oldest_psn[15:0];
  assign doorbell_over = low_wrapped ? (overflow_sum[17:16] != 2'b00) : overflow_sum[17];

  logic unused_overflow_low;

  assign unused_overflow_low = ^overflow_sum[15:0];

  // outcome
  logic side_ok;
  logic credit_go;
  logic nak_go;
  logic timeout_go;
  logic ack_go;
  logic side_rewind;
  logic retire_go;

  always_comb begin
    case (side_p1_kind)
      SIDE_CREDIT: side_ok = !doorbell_over;
      SIDE_ACK: side_ok = psn_outstanding;
      SIDE_NAK: side_ok = psn_outstanding;
      SIDE_TIMEOUT: side_ok = in_flight_nonzero;
      default: side_ok = 1'b1;
    endcase
  end

  assign credit_go = (side_p1_kind == SIDE_CREDIT) && !doorbell_over;
  assign ack_go = (side_p1_kind == SIDE_ACK) && psn_outstanding;
  assign nak_go = (side_p1_kind == SIDE_NAK) && psn_outstanding;
  assign timeout_go = (side_p1_kind == SIDE_TIMEOUT) && in_flight_nonzero;
  assign side_rewind = nak_go || timeout_go;
  assign retire_go = side_p1_kind == SIDE_RETIRE;

  // candidates, the merged issue folded in
  logic [CREDIT_BITS-1:0] issue_mask;
  logic [CREDIT_BITS-1:0] rewind_base;
  logic [CREDIT_BITS-1:0] credits_credit;
  logic [CREDIT_BITS-1:0] credits_rewind;
  logic [CREDIT_BITS-1:0] credits_plain;
  logic [PSN_BITS-1:0]    next_plus;
  logic [PSN_BITS-1:0]    oldest_plus;
  logic [CREDIT_BITS-1:0] rewound;
  logic [CREDIT_BITS-1:0] credits_side;
  logic [PSN_BITS-1:0]    next_side;
  logic [PSN_BITS-1:0]    oldest_side;
  logic [PSN_BITS-1:0]    merged_psn;

  assign issue_mask = {CREDIT_BITS{merged}};
  assign rewind_base = (side_p1_kind == SIDE_NAK) ? ~side_p1_psn[15:0] : ~oldest_psn[15:0];
  assign credits_credit = credits + side_p1_count + issue_mask;
  assign credits_rewind = credits + next_psn[15:0] + rewind_base + {{(CREDIT_BITS-1){1'b0}}, !merged};
  assign credits_plain = credits + issue_mask;
  assign next_plus = next_psn + {{(PSN_BITS-1){1'b0}}, merged};
  assign oldest_plus = oldest_psn + {{(PSN_BITS-1){1'b0}}, merged};
  assign rewound = next_psn[15:0] + rewind_base + 1'b1;

  always_comb begin
    credits_side = credits_plain;
    next_side = next_plus;
    oldest_side = oldest_psn;
    merged_psn = next_psn;
    if (credit_go) begin
      credits_side = credits_credit;
    end
    if (ack_go) begin
      oldest_side = side_p1_psn_next;
    end
    if (nak_go) begin
      credits_side = credits_rewind;
      next_side = merged ? side_p1_psn_next : side_p1_psn;
      oldest_side = side_p1_psn;
      merged_psn = side_p1_psn;
    end
    if (timeout_go) begin
      credits_side = credits_rewind;
      next_side = oldest_plus;
      merged_psn = oldest_psn;
    end
    if (retire_go) begin
      credits_side = '0;
      oldest_side = next_psn;
    end
  end

  // issue alone in its bank
  logic [HOT_BITS-1:0] issue_in;
  logic [HOT_BITS-1:0] issue_out;
  logic [PSN_BITS-1:0] issue_psn;

  assign issue_in = hot_in[issue_bank];
  assign issue_out = {issue_in[63:48] - 1'b1, issue_in[47:24], issue_in[23:0] + 1'b1};
  assign issue_psn = merged ? merged_psn : issue_in[23:0];

  logic [HOT_BITS-1:0] hot_out [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (has_side[b] && (side_p1_kind == SIDE_FILL)) begin
        hot_out[b] = side_p1_hot;
      end else if (has_side[b]) begin
        hot_out[b] = {credits_side, oldest_side, next_side};
      end else if (has_issue[b]) begin
        hot_out[b] = issue_out;
      end else begin
        hot_out[b] = hot_in[b];
      end
      hot_write_enable[b] = p1_valid[b];
      hot_write_address[b] = p1_line[b][7:1];
      hot_write_data[b] = hot_out[b];
    end
  end

  // resend table
  // One rewind and one issue at most update it per cycle, so each has one
  // adder in front of its selected entry.
  logic [LINE_BITS-1:0]      side_p1_line;
  logic [RESEND_ENTRIES-1:0] issue_match;
  logic [RESEND_ENTRIES-1:0] rewind_match;
  logic                      issue_hit;
  logic                      rewind_hit;
  logic                      rewind_here;
  logic                      merged_rewind;
  logic [RESEND_BITS-1:0]    free_slot;
  logic [RESEND_ENTRIES-1:0] rewind_target;
  logic [CREDIT_BITS-1:0]    rewind_count_old;
  logic [CREDIT_BITS-1:0]    rewind_count_new;
  logic [CREDIT_BITS-1:0]    issue_count_old;
  logic [CREDIT_BITS-1:0]    issue_count_new;
  logic                      retransmit;

  assign side_p1_line = p1_line[side_bank];
  assign rewind_here = side_p1_valid && side_rewind;
  assign merged_rewind = rewind_here && merged;

  // The line compares are made at P0 and registered. An entry freed since
  // then is masked by its valid bit, and an entry just taken by the
  // previous operation of the same line is added from resend_taken.
  logic [RESEND_ENTRIES-1:0] p0_issue_match;
  logic [RESEND_ENTRIES-1:0] p0_side_match;
  logic [RESEND_ENTRIES-1:0] issue_p1_match;
  logic [RESEND_ENTRIES-1:0] side_p1_match;
  logic [RESEND_ENTRIES-1:0] resend_taken;
  logic                      resend_taken_bank;
  logic [RESEND_ENTRIES-1:0] issue_taken;
  logic [RESEND_ENTRIES-1:0] side_taken;

  always_comb begin
    for (int i = 0; i < RESEND_ENTRIES; i++) begin
      p0_issue_match[i] = resend_valid[i] && (resend_line[i] == issue_line);
      p0_side_match[i] = resend_valid[i] && (resend_line[i] == cand_line);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_p1_match <= '0;
      side_p1_match <= '0;
    end else begin
      issue_p1_match <= p0_issue_match;
      side_p1_match <= p0_side_match;
    end
  end

  assign issue_taken = (p1_forward[issue_bank] && (resend_taken_bank == issue_bank)) ? resend_taken : '0;
  assign side_taken = (p1_forward[side_bank] && (resend_taken_bank == side_bank)) ? resend_taken : '0;

  always_comb begin
    for (int i = 0; i < RESEND_ENTRIES; i++) begin
      issue_match[i] = (issue_p1_match[i] && resend_valid[i]) || issue_taken[i];
      rewind_match[i] = (side_p1_match[i] && resend_valid[i]) || side_taken[i];
    end
    free_slot = '0;
    for (int i = RESEND_ENTRIES - 1; i >= 0; i--) begin
      if (!resend_valid[i]) begin
        free_slot = i[RESEND_BITS-1:0];
      end
    end
    rewind_count_old = '0;
    issue_count_old = '0;
    for (int i = 0; i < RESEND_ENTRIES; i++) begin
      rewind_count_old |= resend_count[i] & {CREDIT_BITS{rewind_match[i]}};
      issue_count_old |= resend_count[i] & {CREDIT_BITS{issue_match[i]}};
    end
  end

  assign issue_hit = issue_p1_valid && (issue_match != '0);
  assign rewind_hit = rewind_match != '0;
  assign rewind_target = !rewind_here ? '0 : rewind_hit ? rewind_match : (RESEND_ENTRIES'(1) << free_slot);
  assign rewind_count_new = rewind_count_old + rewound - {{(CREDIT_BITS-1){1'b0}}, merged_rewind};
  assign issue_count_new = issue_count_old - 1'b1;
  assign retransmit = issue_hit || merged_rewind;

  always_ff @(posedge clk) begin
    if (rst) begin
      resend_taken <= '0;
      resend_taken_bank <= 1'b0;
    end else begin
      resend_taken <= (rewind_hit || (rewind_count_new == '0)) ? '0 : rewind_target;
      resend_taken_bank <= side_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resend_valid <= '0;
    end else begin
      for (int i = 0; i < RESEND_ENTRIES; i++) begin
        if (side_p1_valid && retire_go && rewind_match[i]) begin
          resend_valid[i] <= 1'b0;
        end else if (rewind_target[i]) begin
          resend_valid[i] <= rewind_count_new != '0;
        end else if (issue_p1_valid && issue_match[i]) begin
          resend_valid[i] <= issue_count_new != '0;
        end
      end
    end
  end

  // An entry's line and count are read only behind resend_valid, or through
  // resend_taken right after the rewind that wrote them. A retire clears the
  // valid bit, so the count it leaves behind is never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RESEND_ENTRIES; i++) begin
      if (rewind_target[i]) begin
        resend_line[i] <= side_p1_line;
        resend_count[i] <= rewind_count_new;
      end else if (issue_p1_valid && issue_match[i]) begin
        resend_count[i] <= issue_count_new;
      end
    end
  end

  // descriptor build
  assign descriptor_push = issue_p1_valid;
  assign descriptor_push_data = {
    static_read_data[2][31:0],
    static_read_data[1][63:44],
    static_read_data[0][47:24],
    static_read_data[0][23:16],
    static_read_data[0][15:12],
    issue_psn,
    retransmit,
    issue_p1_class,
    issue_p1_qp
  };

  // R1 registers, shared
  logic                   side_r1_valid;
  logic                   side_r1_bank;
  logic [2:0]             side_r1_kind;
  logic                   side_r1_ok;
  logic [QP_BITS-1:0]     side_r1_qp;
  logic [CLASS_BITS-1:0]  side_r1_class;
  logic [CREDIT_BITS-1:0] side_r1_count;
  logic                   side_r1_final;
  logic                   side_r1_victim_valid;
  logic [QP_BITS-1:0]     side_r1_victim_qp;
  logic [PSN_BITS-1:0]    side_r1_in_flight_before;
  logic                   side_r1_later_issue;
  logic                   issue_r1_valid;
  logic                   issue_r1_bank;
  logic [QP_BITS-1:0]     issue_r1_qp;
  logic                   issue_r1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= '0;
      side_r1_valid <= 1'b0;
      side_r1_victim_valid <= 1'b0;
      issue_r1_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        r1_valid[b] <= p1_valid[b];
      end
      side_r1_valid <= side_p1_valid;
      if (side_p1_valid) begin
        side_r1_victim_valid <= side_p1_victim_valid;
      end
      issue_r1_valid <= issue_p1_valid;
    end
  end

  // R1 fields, read only behind r1_valid, side_r1_valid and issue_r1_valid
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (p1_valid[b]) begin
        r1_line[b] <= p1_line[b];
        r1_hot[b] <= hot_out[b];
      end
    end
    if (side_p1_valid) begin
      side_r1_bank <= side_bank;
      side_r1_kind <= side_p1_kind;
      side_r1_ok <= side_ok;
      side_r1_qp <= side_p1_qp;
      side_r1_class <= side_p1_class;
      side_r1_count <= side_p1_count;
      side_r1_final <= side_p1_final;
      side_r1_victim_qp <= side_p1_victim_qp;
      side_r1_in_flight_before <= in_flight;
      side_r1_later_issue <= p0_issue[side_bank] && (issue_line == side_p1_line);
    end
    if (issue_p1_valid) begin
      issue_r1_bank <= issue_bank;
      issue_r1_qp <= issue_p1_qp;
      issue_r1_last <= issue_p1_last;
    end
  end

  // k correction at R1
  // Issues of the line at P0 in the P1 and R1 cycles are not in the hot
  // word yet. The pick made while the result sits at R2 is taken off by
  // the window itself.
  logic [HOT_BITS-1:0]    side_hot_r1;
  logic [LINE_BITS-1:0]   side_line_r1;
  logic [CREDIT_BITS-1:0] side_credits_r1;
  logic [PSN_BITS-1:0]    side_in_flight_r1;
  logic                   now_issue;
  logic [1:0]             k_count;
  logic [PSN_BITS+1:0]    room_after_raw;
  logic [PSN_BITS+1:0]    room_before_raw;
  logic [CREDIT_BITS:0]   credits_raw;
  logic [CREDIT_BITS-1:0] credits_true;
  logic [CREDIT_BITS-1:0] room_true;
  logic                   room_before_zero;

  assign side_hot_r1 = r1_hot[side_r1_bank];
  assign side_line_r1 = r1_line[side_r1_bank];
  assign side_credits_r1 = side_hot_r1[63:48];
  assign side_in_flight_r1 = side_hot_r1[23:0] - side_hot_r1[47:24];
  assign now_issue = issue_valid && (issue_line == side_line_r1);
  assign k_count = {1'b0, side_r1_later_issue} + {1'b0, now_issue};

  assign credits_raw = {1'b0, side_credits_r1} - {{(CREDIT_BITS-1){1'b0}}, k_count};
  assign credits_true = credits_raw[CREDIT_BITS] ? '0 : credits_raw[CREDIT_BITS-1:0];
  assign room_after_raw = {{(PSN_BITS-CREDIT_BITS+2){1'b0}}, limit} - {2'b00, side_in_flight_r1} - {{PSN_BITS{1'b0}}, k_count};
  assign room_true = room_after_raw[PSN_BITS+1] ? '0 : room_after_raw[CREDIT_BITS-1:0];
  assign room_before_raw = {{(PSN_BITS-CREDIT_BITS+2){1'b0}}, limit} - {2'b00, side_r1_in_flight_before} - {{PSN_BITS{1'b0}}, k_count};
  assign room_before_zero = room_before_raw[PSN_BITS+1] || (room_before_raw == '0);

  // R1 decisions
  logic ack_rearm;
  logic issue_rearm;
  logic [HOT_BITS-1:0]  issue_hot_r1;
  logic [PSN_BITS-1:0]  issue_in_flight_r1;

  // An ACK re-arms a QP left out of the window for lack of room. While the
  // room was zero a windowed flag may still be on for an entry the window
  // is freeing, so that case re-arms without looking at the flag.
  assign ack_rearm = (side_r1_kind == SIDE_ACK) && side_r1_ok && (credits_true != '0) && (room_true != '0) && (room_before_zero || !line_windowed[side_line_r1]);

  assign issue_hot_r1 = r1_hot[issue_r1_bank];
  assign issue_in_flight_r1 = issue_hot_r1[23:0] - issue_hot_r1[47:24];
  assign issue_rearm = issue_r1_valid && issue_r1_last && (issue_hot_r1[63:48] != '0) && (issue_in_flight_r1 < {{(PSN_BITS-CREDIT_BITS){1'b0}}, limit});

  // R2 registers, towards the window and the lookup side
  logic doorbell_overflow;

  logic                 side_set_r2;
  logic [QP_BITS-1:0]   side_set_qp_r2;
  logic                 r2_valid;
  logic [LINE_BITS-1:0] r2_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      rewind_valid <= 1'b0;
      retire_applied <= 1'b0;
      write_back_valid <= 1'b0;
      doorbell_overflow <= 1'b0;
      event_dropped <= 1'b0;
      side_set_r2 <= 1'b0;
      side_set_valid <= 1'b0;
      issue_set_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      op_valid <= side_r1_valid && (((side_r1_kind == SIDE_CREDIT) && side_r1_ok) || (side_r1_kind == SIDE_INSERT) || (side_r1_kind == SIDE_VICTIM));
      rewind_valid <= side_r1_valid && ((side_r1_ok && ((side_r1_kind == SIDE_NAK) || (side_r1_kind == SIDE_TIMEOUT))) || (side_r1_kind == SIDE_RETIRE));
      retire_applied <= side_r1_valid && (side_r1_kind == SIDE_RETIRE);
      write_back_valid <= side_r1_valid && (side_r1_kind == SIDE_VICTIM) && side_r1_victim_valid;
      doorbell_overflow <= side_r1_valid && (side_r1_kind == SIDE_CREDIT) && !side_r1_ok;
      event_dropped <= side_r1_valid && !side_r1_ok && ((side_r1_kind == SIDE_ACK) || (side_r1_kind == SIDE_NAK) || (side_r1_kind == SIDE_TIMEOUT));
      side_set_r2 <= side_r1_valid && (ack_rearm || (side_r1_ok && ((side_r1_kind == SIDE_NAK) || (side_r1_kind == SIDE_TIMEOUT))));
      r2_valid <= side_r1_valid;

      // A side op's own set leaves one cycle after its result, where the
      // window's reject of the same op would appear, so the two never meet.
      side_set_valid <= side_set_r2;

      issue_set_valid <= issue_rearm;
    end
  end

  // R2 fields, read only behind the valid of their port
  always_ff @(posedge clk) begin
    if (side_r1_valid) begin
      op_qp <= side_r1_qp;
      op_class <= side_r1_class;
      op_line <= side_line_r1;
      op_resident <= side_r1_kind != SIDE_VICTIM;
      op_count <= (side_r1_kind == SIDE_CREDIT) ? side_r1_count : '0;
      op_credits <= credits_true;
      op_room <= room_true;
      op_may_insert <= (side_r1_kind != SIDE_CREDIT) || bitmap_empty;
      op_final <= (side_r1_kind == SIDE_CREDIT) && side_r1_final;
      rewind_qp <= side_r1_qp;
      write_back_qp <= side_r1_victim_qp;
      write_back_psn <= side_hot_r1[23:0];
      side_set_qp_r2 <= side_r1_qp;
      r2_line <= side_line_r1;
    end
    side_set_qp <= side_set_qp_r2;
    if (issue_r1_valid) begin
      issue_set_qp <= issue_r1_qp;
    end
  end

  // flags for line_state
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      flags_valid[b] = r1_valid[b];
      flags_line[b*LINE_BITS +: LINE_BITS] = r1_line[b];
      flags_credits_nonzero[b] = r1_hot[b][63:48] != '0;
      flags_inflight_nonzero[b] = r1_hot[b][23:0] != r1_hot[b][47:24];
    end
  end

  // lines inside the pipe
  assign busy_lines_valid = {r2_valid, r1_valid, p1_valid, hold_valid};
  assign busy_lines = {r2_line, r1_line[1], r1_line[0], p1_line[1], p1_line[0], hold_line};

  // window control
  logic       pick_enable_next;
  logic [2:0] issues_in_flight;
  logic [1:0] bank_block_next;
  logic [1:0] bank_avoid_next;
  logic       hold_next_bank;

  assign issues_in_flight = {2'b00, issue_p1_valid} + {2'b00, issue_valid} + {2'b00, pick_enable};
  assign pick_enable_next = !pause && !fill_start && set_room && ((DESCRIPTOR_SLOT_BITS+3)'(descriptor_free) > (DESCRIPTOR_SLOT_BITS+3)'(issues_in_flight));
  assign hold_next_bank = hold_valid ? hold_line[0] : side_line[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_avoid_next[b] = hold_next_valid && (hold_next_bank == b[0]);
      bank_block_next[b] = (bank_avoid_next[b] && (wait_count_next >= 3'(WAIT_LIMIT))) || (retire_block_next && ((retire_start ? side_line[0] : retire_bank) == b[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_enable <= 1'b0;
      bank_avoid <= '0;
      bank_block <= '0;
    end else begin
      pick_enable <= pick_enable_next;
      bank_avoid <= bank_avoid_next;
      bank_block <= bank_block_next;
    end
  end

  // resend room for the event path
  // Rewinds held here or at P1 have not taken their entry yet.
  logic [RESEND_BITS+1:0] resend_pending;
  logic [RESEND_BITS+1:0] resend_free_raw;

  assign resend_pending = {{(RESEND_BITS+1){1'b0}}, hold_next_valid && cand_rewind} + {{(RESEND_BITS+1){1'b0}}, cand_go && cand_rewind} + {{(RESEND_BITS+1){1'b0}}, p1_rewind};
  assign resend_free_raw = {1'b0, resend_free_count} - resend_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      resend_free <= '0;
    end else begin
      resend_free <= resend_free_raw[RESEND_BITS+1] ? '0 : 5'(resend_free_raw);
    end
  end

  // doorbell drop count
  // An overflow here and a zero-count or retired doorbell at the intake can
  // meet in one cycle, so the later ones are carried and counted after it.
  logic [2:0] drop_backlog;
  logic [2:0] drop_total;

  assign drop_total = drop_backlog + {2'b00, doorbell_overflow} + {2'b00, doorbell_zero_dropped} + {2'b00, doorbell_retired};

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_backlog <= '0;
      doorbell_dropped <= 1'b0;
    end else begin
      drop_backlog <= drop_total - {2'b00, drop_total != '0};
      doorbell_dropped <= drop_total != '0;
    end
  end

endmodule
