# STATUS[2] follows the block one core cycle earlier than specified
# test: latency
# expect: case quiescent_doorbell_path
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -660,8 +660,8 @@
   // The flop has no reset because it is loaded on every edge and STATUS is
   // not read before the sweep has ended. bitmap_empty also counts the sets
   // that reach the bitmap in its cycle.
-  always_ff @(posedge clk_core) begin
-    busy <= intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding | retire_request;
+  always_comb begin
+    busy = intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding | retire_request;
   end
 
   assign quiescent = ~busy;
