# STATUS[2] follows the block one core cycle later than specified
# test: latency
# expect: case quiescent_doorbell_path
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -107,6 +107,7 @@
   logic                  handler_holding;
   logic                  event_holding;
   logic                  busy;
+  logic                  busy_late;
   logic                  quiescent;
 
   // register access
@@ -664,7 +665,11 @@
     busy <= intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding | retire_request;
   end
 
-  assign quiescent = ~busy;
+  always_ff @(posedge clk_core) begin
+    busy_late <= busy;
+  end
+
+  assign quiescent = ~busy_late;
 
   ahb_regs u_ahb_regs (
     .clk              (clk_core),
