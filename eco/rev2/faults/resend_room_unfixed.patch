# the room of a line ignores its packets still to resend, as in release 1.0
# test: limit
# expect: case limit_lowered_resends: qp
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -710,29 +710,6 @@
   assign issue_count_new = issue_count_old - 1'b1;
   assign retransmit = issue_hit || merged_rewind;
 
-  // packets still to resend on the side op's and the issue's line after this cycle
-  logic [CREDIT_BITS-1:0] side_resend_p1;
-  logic [CREDIT_BITS-1:0] issue_resend_p1;
-
-  always_comb begin
-    side_resend_p1 = '0;
-    if (retire_go) begin
-      side_resend_p1 = '0;
-    end else if (rewind_here) begin
-      side_resend_p1 = rewind_count_new;
-    end else if (rewind_hit) begin
-      side_resend_p1 = merged ? rewind_count_old - 1'b1 : rewind_count_old;
-    end
-    issue_resend_p1 = '0;
-    if (merged && side_p1_valid && retire_go) begin
-      issue_resend_p1 = '0;
-    end else if (merged && rewind_here) begin
-      issue_resend_p1 = rewind_count_new;
-    end else if (issue_hit) begin
-      issue_resend_p1 = issue_count_new;
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (rst) begin
       resend_taken <= '0;
@@ -800,8 +777,6 @@
   logic [QP_BITS-1:0]     side_r1_victim_qp;
   logic [PSN_BITS-1:0]    side_r1_in_flight_before;
   logic                   side_r1_later_issue;
-  logic [CREDIT_BITS-1:0] side_r1_resend;
-  logic [CREDIT_BITS-1:0] issue_r1_resend;
   logic                   issue_r1_valid;
   logic                   issue_r1_bank;
   logic [QP_BITS-1:0]     issue_r1_qp;
@@ -844,13 +819,11 @@
       side_r1_victim_qp <= side_p1_victim_qp;
       side_r1_in_flight_before <= in_flight;
       side_r1_later_issue <= p0_issue[side_bank] && (issue_line == side_p1_line);
-      side_r1_resend <= side_resend_p1;
     end
     if (issue_p1_valid) begin
       issue_r1_bank <= issue_bank;
       issue_r1_qp <= issue_p1_qp;
       issue_r1_last <= issue_p1_last;
-      issue_r1_resend <= issue_resend_p1;
     end
   end
 
@@ -883,17 +856,7 @@
   assign room_after_raw = {{(PSN_BITS-CREDIT_BITS+2){1'b0}}, limit} - {2'b00, side_in_flight_r1} - {{PSN_BITS{1'b0}}, k_count};
   assign room_true = room_after_raw[PSN_BITS+1] ? '0 : room_after_raw[CREDIT_BITS-1:0];
   assign room_before_raw = {{(PSN_BITS-CREDIT_BITS+2){1'b0}}, limit} - {2'b00, side_r1_in_flight_before} - {{PSN_BITS{1'b0}}, k_count};
-  // Packets still to resend are never held back by the limit, so the room is
-  // at least their count. Otherwise a lowered limit could leave every resend
-  // entry waiting for ACKs that queue behind a rewind waiting for an entry.
-  logic [CREDIT_BITS:0]   resend_raw;
-  logic [CREDIT_BITS-1:0] resend_true;
-  logic [CREDIT_BITS-1:0] room_resend;
-
-  assign resend_raw = {1'b0, side_r1_resend} - {{(CREDIT_BITS-1){1'b0}}, k_count};
-  assign resend_true = resend_raw[CREDIT_BITS] ? '0 : resend_raw[CREDIT_BITS-1:0];
-  assign room_resend = (resend_true > room_true) ? resend_true : room_true;
-  assign room_before_zero = (room_before_raw[PSN_BITS+1] || (room_before_raw == '0)) && (resend_true == '0);
+  assign room_before_zero = room_before_raw[PSN_BITS+1] || (room_before_raw == '0);
 
   // R1 decisions
   logic ack_rearm;
@@ -904,11 +867,11 @@
   // An ACK re-arms a QP left out of the window for lack of room. While the
   // room was zero a windowed flag may still be on for an entry the window
   // is freeing, so that case re-arms without looking at the flag.
-  assign ack_rearm = (side_r1_kind == SIDE_ACK) && side_r1_ok && (credits_true != '0) && (room_resend != '0) && (room_before_zero || !line_windowed[side_line_r1]);
+  assign ack_rearm = (side_r1_kind == SIDE_ACK) && side_r1_ok && (credits_true != '0) && (room_true != '0) && (room_before_zero || !line_windowed[side_line_r1]);
 
   assign issue_hot_r1 = r1_hot[issue_r1_bank];
   assign issue_in_flight_r1 = issue_hot_r1[23:0] - issue_hot_r1[47:24];
-  assign issue_rearm = issue_r1_valid && issue_r1_last && (issue_hot_r1[63:48] != '0) && ((issue_in_flight_r1 < {{(PSN_BITS-CREDIT_BITS){1'b0}}, limit}) || (issue_r1_resend != '0));
+  assign issue_rearm = issue_r1_valid && issue_r1_last && (issue_hot_r1[63:48] != '0) && (issue_in_flight_r1 < {{(PSN_BITS-CREDIT_BITS){1'b0}}, limit});
 
   // R2 registers, towards the window and the lookup side
   logic doorbell_overflow;
@@ -957,7 +920,7 @@
       op_resident <= side_r1_kind != SIDE_VICTIM;
       op_count <= (side_r1_kind == SIDE_CREDIT) ? side_r1_count : '0;
       op_credits <= credits_true;
-      op_room <= room_resend;
+      op_room <= room_true;
       op_may_insert <= (side_r1_kind != SIDE_CREDIT) || bitmap_empty;
       op_final <= (side_r1_kind == SIDE_CREDIT) && side_r1_final;
       rewind_qp <= side_r1_qp;
