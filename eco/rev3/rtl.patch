diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -31,10 +31,11 @@
   input  logic         fetch_sent,
   input  logic         write_back_sent,
   input  logic         resend_sent,
-  input  logic         rewind_applied
+  input  logic         rewind_applied,
+  input  logic         quiescent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5303;
   localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
   localparam logic [15:0] QUANTUM_RESET = 16'd8;
 
@@ -188,7 +189,7 @@
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_CONTROL: read_value = {30'd0, start, pause};
       ADDRESS_INFLIGHT_LIMIT: read_value = {16'd0, inflight_limit};
-      ADDRESS_STATUS: read_value = {30'd0, retire_request, core_ready};
+      ADDRESS_STATUS: read_value = {29'd0, quiescent, retire_request, core_ready};
       ADDRESS_ERROR_STATUS: read_value = {29'd0, error_status};
       ADDRESS_DOORBELLS_DROPPED: read_value = doorbells_dropped_count;
       ADDRESS_FILLS_UNMATCHED: read_value = fills_unmatched_count;
diff --git a/rtl/context_pipe.sv b/rtl/context_pipe.sv
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -79,7 +79,9 @@
   input  logic                            doorbell_zero_dropped,
   input  logic                            doorbell_retired,
   output logic                            doorbell_dropped,
-  output logic                            event_dropped
+  output logic                            event_dropped,
+
+  output logic                            holding
 );
 
   // side-op kinds
@@ -1050,4 +1052,12 @@
     end
   end
 
+  // work held
+  // resend_free reaches RESEND_ENTRIES, a power of two, only while no count
+  // is open and no rewind is on its way to the table. A side op is held only
+  // behind an issue, which is then at P1, or behind a full resend table, so
+  // the hold register needs no term of its own. An issue past P1 sits in
+  // descriptor_out, so R1 adds only the side op.
+  assign holding = (p1_valid != '0) || side_r1_valid || r2_valid || side_set_valid || issue_set_valid || !resend_free[RESEND_BITS];
+
 endmodule
diff --git a/rtl/context_tags.sv b/rtl/context_tags.sv
--- a/rtl/context_tags.sv
+++ b/rtl/context_tags.sv
@@ -90,7 +90,9 @@
   input  logic                            handler_op_final,
   input  logic [HOT_BITS-1:0]             fill_hot,
   input  logic [STATIC_BITS-1:0]          fill_static,
-  output logic                            fill_taken
+  output logic                            fill_taken,
+
+  output logic                            holding
 );
 
   localparam logic [2:0] SIDE_CREDIT = 3'd0;
@@ -730,4 +732,7 @@
     fill_match_qp <= queue_qp[0];
   end
 
+  // work held, the side-op queue fills from slot 0
+  assign holding = stage_valid || queue_valid[0];
+
 endmodule
diff --git a/rtl/descriptor_out.sv b/rtl/descriptor_out.sv
--- a/rtl/descriptor_out.sv
+++ b/rtl/descriptor_out.sv
@@ -11,7 +11,9 @@
   // south edge
   output logic         descriptor_valid,
   output logic [127:0] descriptor_data,
-  input  logic         descriptor_ready
+  input  logic         descriptor_ready,
+
+  output logic         holding
 );
 
   localparam int BUFFER_ENTRIES = 4;
@@ -110,4 +112,7 @@
   // low as soon as reset asserts
   assign descriptor_valid = output_valid & ~rst;
 
+  // work held, the buffer holds descriptors only behind a full output register
+  assign holding = output_valid;
+
 endmodule
diff --git a/rtl/doorbell_intake.sv b/rtl/doorbell_intake.sv
--- a/rtl/doorbell_intake.sv
+++ b/rtl/doorbell_intake.sv
@@ -21,7 +21,9 @@
   input  logic [QP_BITS-1:0]       retire_qp,
 
   output logic                     doorbell_bad,
-  output logic                     doorbell_retired
+  output logic                     doorbell_retired,
+
+  output logic                     holding
 );
 
   // The pin register and the two skid entries form one three-entry queue
@@ -158,4 +160,7 @@
     end
   end
 
+  // work held, the queue fills from entry 0
+  assign holding = entry_valid[0];
+
 endmodule
diff --git a/rtl/go_back_n.sv b/rtl/go_back_n.sv
--- a/rtl/go_back_n.sv
+++ b/rtl/go_back_n.sv
@@ -20,7 +20,9 @@
   input  logic [4:0]            resend_free,
 
   input  logic                  pipe_event_dropped,
-  output logic                  event_dropped
+  output logic                  event_dropped,
+
+  output logic                  holding
 );
 
   localparam int DEPTH = 8;
@@ -217,4 +219,7 @@
     end
   end
 
+  // work held, the queue fills from entry 0
+  assign holding = pin_valid || entry_valid[0];
+
 endmodule
diff --git a/rtl/miss_handler.sv b/rtl/miss_handler.sv
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -58,7 +58,9 @@
 
   output logic                      fill_unmatched,
   output logic                      fetch_sent,
-  output logic                      write_back_sent
+  output logic                      write_back_sent,
+
+  output logic                      holding
 );
 
   localparam int ENTRY_BITS = $clog2(FETCH_ENTRIES);
@@ -452,4 +454,9 @@
     end
   end
 
+  // work held
+  // An entry lives from its allocation to its last replay, which covers its
+  // requests, the wait for its fill and its parked doorbells.
+  assign holding = (entry_valid != '0) || fill_full;
+
 endmodule
diff --git a/rtl/sched_window.sv b/rtl/sched_window.sv
--- a/rtl/sched_window.sv
+++ b/rtl/sched_window.sv
@@ -43,7 +43,9 @@
   output logic                                leave_valid,
   output logic [LINE_BITS-1:0]                leave_line,
 
-  output logic [$clog2(WINDOW_ENTRIES):0]     free_entries
+  output logic [$clog2(WINDOW_ENTRIES):0]     free_entries,
+
+  output logic                                holding
 );
 
   localparam int ENTRIES = WINDOW_ENTRIES;
@@ -430,4 +432,10 @@
     leave_line <= leave_line_d;
   end
 
+  // work held
+  // free_entries reaches ENTRIES, a power of two, only when no entry was
+  // valid and none was inserted in the cycle before. An entry is valid in its
+  // pick cycle, so this also covers the grant register.
+  assign holding = !free_entries[EIDX] || reject_set_bitmap;
+
 endmodule
diff --git a/rtl/txsched.sv b/rtl/txsched.sv
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -98,6 +98,17 @@
   logic                  resend_sent;
   logic                  rewind_applied;
 
+  // work held by each unit
+  logic                  intake_holding;
+  logic                  lookup_holding;
+  logic                  pipe_holding;
+  logic                  window_holding;
+  logic                  descriptor_holding;
+  logic                  handler_holding;
+  logic                  event_holding;
+  logic                  busy;
+  logic                  quiescent;
+
   // register access
   logic        reg_request;
   logic        reg_write;
@@ -288,7 +299,8 @@
     .retire_granted (retire_granted),
     .retire_qp      (retire_qp),
     .doorbell_bad   (doorbell_bad),
-    .doorbell_retired (doorbell_retired)
+    .doorbell_retired (doorbell_retired),
+    .holding        (intake_holding)
   );
 
   // the window's reject and a side op's own set never fall in one cycle
@@ -389,7 +401,8 @@
     .handler_op_final      (handler_op_final),
     .fill_hot              (fill_hot),
     .fill_static           (fill_static),
-    .fill_taken            (fill_taken)
+    .fill_taken            (fill_taken),
+    .holding               (lookup_holding)
   );
 
   line_state u_line_state (
@@ -453,7 +466,8 @@
     .insert_line       (insert_line),
     .leave_valid       (leave_valid),
     .leave_line        (leave_line),
-    .free_entries      (free_entries)
+    .free_entries      (free_entries),
+    .holding           (window_holding)
   );
 
   context_pipe u_context_pipe (
@@ -519,7 +533,8 @@
     .doorbell_zero_dropped  (doorbell_bad),
     .doorbell_retired       (doorbell_retired),
     .doorbell_dropped       (doorbell_dropped),
-    .event_dropped          (pipe_event_dropped)
+    .event_dropped          (pipe_event_dropped),
+    .holding                (pipe_holding)
   );
 
   descriptor_out u_descriptor_out (
@@ -531,7 +546,8 @@
     .credits_free     (descriptor_free),
     .descriptor_valid (descriptor_valid),
     .descriptor_data  (descriptor_data),
-    .descriptor_ready (descriptor_ready)
+    .descriptor_ready (descriptor_ready),
+    .holding          (descriptor_holding)
   );
 
   miss_handler u_miss_handler (
@@ -582,7 +598,8 @@
     .filling_clear_line    (filling_clear_line),
     .fill_unmatched        (fill_unmatched),
     .fetch_sent            (fetch_sent),
-    .write_back_sent       (write_back_sent)
+    .write_back_sent       (write_back_sent),
+    .holding               (handler_holding)
   );
 
   go_back_n u_go_back_n (
@@ -601,7 +618,8 @@
     .event_miss         (event_dropped_miss),
     .resend_free        (resend_free),
     .pipe_event_dropped (pipe_event_dropped),
-    .event_dropped      (event_dropped)
+    .event_dropped      (event_dropped),
+    .holding            (event_holding)
   );
 
   // A retire ends in the pipe, or at the lookup when the QP is not cached,
@@ -638,6 +656,16 @@
 
   assign rewind_applied = rewind_valid & ~retire_applied;
 
+  // quiescent status
+  // The flop has no reset because it is loaded on every edge and STATUS is
+  // not read before the sweep has ended. bitmap_empty also counts the sets
+  // that reach the bitmap in its cycle.
+  always_ff @(posedge clk_core) begin
+    busy <= intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding | retire_request;
+  end
+
+  assign quiescent = ~busy;
+
   ahb_regs u_ahb_regs (
     .clk              (clk_core),
     .rst              (rst_core),
@@ -663,7 +691,8 @@
     .fetch_sent       (fetch_sent),
     .write_back_sent  (write_back_sent),
     .resend_sent      (resend_sent),
-    .rewind_applied   (rewind_applied)
+    .rewind_applied   (rewind_applied),
+    .quiescent        (quiescent)
   );
 
   register_bridge u_register_bridge (
