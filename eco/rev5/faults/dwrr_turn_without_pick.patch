# The class arbiter assumes a pick in every cycle, also in one whose pick is held, as the earlier revisions do
# test: classes
# expect classes: case turns_after_pause
# expect classes: case turns_under_backpressure
--- a/rtl/class_arbiter.sv
+++ b/rtl/class_arbiter.sv
@@ -5,7 +5,6 @@
   input  logic                                   rst,
   input  logic [CLASSES-1:0][CREDIT_BITS-1:0]    quantum,
   input  logic [CLASSES-1:0]                     class_ready,
-  input  logic [CLASSES-1:0]                     class_pickable,
   input  logic                                   served,
   output logic [CLASSES-1:0]                     next_choice
 );
@@ -20,7 +19,6 @@
   logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_charged;
   logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_d;
   logic [CLASSES-1:0] above_one;
-  logic [CLASSES-1:0] may_stay;
   logic [CLASS_BITS-1:0] current;
   logic [CLASS_BITS-1:0] next_class;
   logic found;
@@ -42,11 +40,8 @@
       end
     end
 
-    // the pick of this cycle is assumed to take one more. a class that
-    // cannot be picked in this cycle (pause, no descriptor slot, its banks
-    // blocked) keeps the choice on its last packet.
+    // the pick of this cycle is assumed to take one more
     assign above_one[c] = deficit_charged[c] > DEFICIT_BITS'(1);
-    assign may_stay[c] = above_one[c] | (~class_pickable[c] & deficit_charged[c][0]);
   end
 
   // current class index
@@ -59,7 +54,7 @@
     end
   end
 
-  assign stay = |(choice_q & class_ready & may_stay);
+  assign stay = |(choice_q & class_ready & above_one);
 
   // next ready class after the current one, the current one last
   always_comb begin
@@ -78,8 +73,9 @@
   // choice and deficits
   always_comb begin
     next_choice = choice_q;
-    for (int c = 0; c < CLASSES; c++) begin
-      deficit_d[c] = class_ready[c] ? deficit_charged[c] : '0;
+    deficit_d = deficit_charged;
+    if (!class_ready[current]) begin
+      deficit_d[current] = '0;
     end
     if (!stay && found) begin
       next_choice = CLASSES'(1) << next_class;
--- a/rtl/sched_window.sv
+++ b/rtl/sched_window.sv
@@ -66,14 +66,12 @@
   logic served_q;
   logic [1:0] bank_ready_q;
   logic [CLASSES-1:0] class_ready_q;
-  logic [CLASSES-1:0][1:0] class_bank_ready_q;
 
   logic [ENTRIES-1:0] grant;
   logic [ENTRIES-1:0] pick_ready;
   logic [ENTRIES-1:0] class_match;
   logic [CLASSES-1:0] next_choice;
   logic [1:0] bank_ok;
-  logic [CLASSES-1:0] class_pickable;
 
   // match buses
   logic [ENTRIES-1:0] op_same;
@@ -330,16 +328,13 @@
   // ready summaries
   logic [1:0] bank_ready_d;
   logic [CLASSES-1:0] class_ready_d;
-  logic [CLASSES-1:0][1:0] class_bank_ready_d;
 
   always_comb begin
     bank_ready_d = '0;
     class_ready_d = '0;
-    class_bank_ready_d = '0;
     for (int i = 0; i < ENTRIES; i++) begin
       bank_ready_d[line_q[i][0]] |= ready_q[i];
       class_ready_d[class_q[i]] |= ready_q[i];
-      class_bank_ready_d[class_q[i]][line_q[i][0]] |= ready_q[i];
     end
   end
 
@@ -347,27 +342,19 @@
     if (rst) begin
       bank_ready_q <= '0;
       class_ready_q <= '0;
-      class_bank_ready_q <= '0;
     end else begin
       bank_ready_q <= bank_ready_d;
       class_ready_q <= class_ready_d;
-      class_bank_ready_q <= class_bank_ready_d;
     end
   end
 
-  // classes with a ready flag in a bank open for this cycle's pick
-  for (genvar c = 0; c < CLASSES; c++) begin : g_pickable
-    assign class_pickable[c] = |(class_bank_ready_q[c] & bank_ok);
-  end
-
   class_arbiter u_class_arbiter (
-    .clk            (clk),
-    .rst            (rst),
-    .quantum        (quantum),
-    .class_ready    (class_ready_q),
-    .class_pickable (class_pickable),
-    .served         (served_q),
-    .next_choice    (next_choice)
+    .clk         (clk),
+    .rst         (rst),
+    .quantum     (quantum),
+    .class_ready (class_ready_q),
+    .served      (served_q),
+    .next_choice (next_choice)
   );
 
   // grant register
