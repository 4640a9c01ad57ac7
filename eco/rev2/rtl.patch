diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -29,10 +29,12 @@ module ahb_regs (
   input  logic         event_dropped,
   input  logic         descriptor_sent,
   input  logic         fetch_sent,
-  input  logic         write_back_sent
+  input  logic         write_back_sent,
+  input  logic         resend_sent,
+  input  logic         rewind_applied
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
   localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
   localparam logic [15:0] QUANTUM_RESET = 16'd8;
 
@@ -48,6 +50,8 @@ module ahb_regs (
   localparam logic [11:0] ADDRESS_DESCRIPTORS_SENT = 12'h04C;
   localparam logic [11:0] ADDRESS_FETCHES_SENT = 12'h050;
   localparam logic [11:0] ADDRESS_WRITEBACKS_SENT = 12'h054;
+  localparam logic [11:0] ADDRESS_RESENDS_SENT = 12'h058;
+  localparam logic [11:0] ADDRESS_REWINDS = 12'h05C;
 
   logic        write_strobe;
   logic        retire_refused;
@@ -62,6 +66,8 @@ module ahb_regs (
   logic [31:0] descriptors_sent_count;
   logic [31:0] fetches_sent_count;
   logic [31:0] writebacks_sent_count;
+  logic [31:0] resends_sent_count;
+  logic [31:0] rewinds_count;
   logic [31:0] read_value;
   logic        unused_write_data;
 
@@ -161,6 +167,17 @@ module ahb_regs (
     end
   end
 
+  // go-back-N counters
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      resends_sent_count <= '0;
+      rewinds_count <= '0;
+    end else begin
+      resends_sent_count <= resends_sent_count + 32'(resend_sent);
+      rewinds_count <= rewinds_count + 32'(rewind_applied);
+    end
+  end
+
   // read mux
   always_comb begin
     read_value = 32'd0;
@@ -179,6 +196,8 @@ module ahb_regs (
       ADDRESS_DESCRIPTORS_SENT: read_value = descriptors_sent_count;
       ADDRESS_FETCHES_SENT: read_value = fetches_sent_count;
       ADDRESS_WRITEBACKS_SENT: read_value = writebacks_sent_count;
+      ADDRESS_RESENDS_SENT: read_value = resends_sent_count;
+      ADDRESS_REWINDS: read_value = rewinds_count;
       default: ;
     endcase
   end
diff --git a/rtl/context_pipe.sv b/rtl/context_pipe.sv
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -710,6 +710,29 @@ module context_pipe
   assign issue_count_new = issue_count_old - 1'b1;
   assign retransmit = issue_hit || merged_rewind;
 
+  // packets still to resend on the side op's and the issue's line after this cycle
+  logic [CREDIT_BITS-1:0] side_resend_p1;
+  logic [CREDIT_BITS-1:0] issue_resend_p1;
+
+  always_comb begin
+    side_resend_p1 = '0;
+    if (retire_go) begin
+      side_resend_p1 = '0;
+    end else if (rewind_here) begin
+      side_resend_p1 = rewind_count_new;
+    end else if (rewind_hit) begin
+      side_resend_p1 = merged ? rewind_count_old - 1'b1 : rewind_count_old;
+    end
+    issue_resend_p1 = '0;
+    if (merged && side_p1_valid && retire_go) begin
+      issue_resend_p1 = '0;
+    end else if (merged && rewind_here) begin
+      issue_resend_p1 = rewind_count_new;
+    end else if (issue_hit) begin
+      issue_resend_p1 = issue_count_new;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       resend_taken <= '0;
@@ -777,6 +800,8 @@ module context_pipe
   logic [QP_BITS-1:0]     side_r1_victim_qp;
   logic [PSN_BITS-1:0]    side_r1_in_flight_before;
   logic                   side_r1_later_issue;
+  logic [CREDIT_BITS-1:0] side_r1_resend;
+  logic [CREDIT_BITS-1:0] issue_r1_resend;
   logic                   issue_r1_valid;
   logic                   issue_r1_bank;
   logic [QP_BITS-1:0]     issue_r1_qp;
@@ -819,11 +844,13 @@ module context_pipe
       side_r1_victim_qp <= side_p1_victim_qp;
       side_r1_in_flight_before <= in_flight;
       side_r1_later_issue <= p0_issue[side_bank] && (issue_line == side_p1_line);
+      side_r1_resend <= side_resend_p1;
     end
     if (issue_p1_valid) begin
       issue_r1_bank <= issue_bank;
       issue_r1_qp <= issue_p1_qp;
       issue_r1_last <= issue_p1_last;
+      issue_r1_resend <= issue_resend_p1;
     end
   end
 
@@ -856,7 +883,17 @@ module context_pipe
   assign room_after_raw = {{(PSN_BITS-CREDIT_BITS+2){1'b0}}, limit} - {2'b00, side_in_flight_r1} - {{PSN_BITS{1'b0}}, k_count};
   assign room_true = room_after_raw[PSN_BITS+1] ? '0 : room_after_raw[CREDIT_BITS-1:0];
   assign room_before_raw = {{(PSN_BITS-CREDIT_BITS+2){1'b0}}, limit} - {2'b00, side_r1_in_flight_before} - {{PSN_BITS{1'b0}}, k_count};
-  assign room_before_zero = room_before_raw[PSN_BITS+1] || (room_before_raw == '0);
+  // Packets still to resend are never held back by the limit, so the room is
+  // at least their count. Otherwise a lowered limit could leave every resend
+  // entry waiting for ACKs that queue behind a rewind waiting for an entry.
+  logic [CREDIT_BITS:0]   resend_raw;
+  logic [CREDIT_BITS-1:0] resend_true;
+  logic [CREDIT_BITS-1:0] room_resend;
+
+  assign resend_raw = {1'b0, side_r1_resend} - {{(CREDIT_BITS-1){1'b0}}, k_count};
+  assign resend_true = resend_raw[CREDIT_BITS] ? '0 : resend_raw[CREDIT_BITS-1:0];
+  assign room_resend = (resend_true > room_true) ? resend_true : room_true;
+  assign room_before_zero = (room_before_raw[PSN_BITS+1] || (room_before_raw == '0)) && (resend_true == '0);
 
   // R1 decisions
   logic ack_rearm;
@@ -867,11 +904,11 @@ module context_pipe
   // An ACK re-arms a QP left out of the window for lack of room. While the
   // room was zero a windowed flag may still be on for an entry the window
   // is freeing, so that case re-arms without looking at the flag.
-  assign ack_rearm = (side_r1_kind == SIDE_ACK) && side_r1_ok && (credits_true != '0) && (room_true != '0) && (room_before_zero || !line_windowed[side_line_r1]);
+  assign ack_rearm = (side_r1_kind == SIDE_ACK) && side_r1_ok && (credits_true != '0) && (room_resend != '0) && (room_before_zero || !line_windowed[side_line_r1]);
 
   assign issue_hot_r1 = r1_hot[issue_r1_bank];
   assign issue_in_flight_r1 = issue_hot_r1[23:0] - issue_hot_r1[47:24];
-  assign issue_rearm = issue_r1_valid && issue_r1_last && (issue_hot_r1[63:48] != '0) && (issue_in_flight_r1 < {{(PSN_BITS-CREDIT_BITS){1'b0}}, limit});
+  assign issue_rearm = issue_r1_valid && issue_r1_last && (issue_hot_r1[63:48] != '0) && ((issue_in_flight_r1 < {{(PSN_BITS-CREDIT_BITS){1'b0}}, limit}) || (issue_r1_resend != '0));
 
   // R2 registers, towards the window and the lookup side
   logic doorbell_overflow;
@@ -920,7 +957,7 @@ module context_pipe
       op_resident <= side_r1_kind != SIDE_VICTIM;
       op_count <= (side_r1_kind == SIDE_CREDIT) ? side_r1_count : '0;
       op_credits <= credits_true;
-      op_room <= room_true;
+      op_room <= room_resend;
       op_may_insert <= (side_r1_kind != SIDE_CREDIT) || bitmap_empty;
       op_final <= (side_r1_kind == SIDE_CREDIT) && side_r1_final;
       rewind_qp <= side_r1_qp;
diff --git a/rtl/txsched.sv b/rtl/txsched.sv
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -95,6 +95,8 @@ module txsched
   logic                  fetch_sent;
   logic                  write_back_sent;
   logic                  descriptor_sent;
+  logic                  resend_sent;
+  logic                  rewind_applied;
 
   // register access
   logic        reg_request;
@@ -624,6 +626,18 @@ module txsched
     end
   end
 
+  // A resend is counted from the registered handshake, as a descriptor is.
+  // A rewind is a rewind of the pipe that is not a retire.
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      resend_sent <= 1'b0;
+    end else begin
+      resend_sent <= descriptor_valid & descriptor_ready & descriptor_data[15];
+    end
+  end
+
+  assign rewind_applied = rewind_valid & ~retire_applied;
+
   ahb_regs u_ahb_regs (
     .clk              (clk_core),
     .rst              (rst_core),
@@ -647,7 +661,9 @@ module txsched
     .event_dropped    (event_dropped),
     .descriptor_sent  (descriptor_sent),
     .fetch_sent       (fetch_sent),
-    .write_back_sent  (write_back_sent)
+    .write_back_sent  (write_back_sent),
+    .resend_sent      (resend_sent),
+    .rewind_applied   (rewind_applied)
   );
 
   register_bridge u_register_bridge (
