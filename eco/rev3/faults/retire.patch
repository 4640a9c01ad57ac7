# STATUS[2] leaves out a retire in progress
# test: latency
# expect: reads 1 while the block holds covered work
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -661,7 +661,7 @@
   // not read before the sweep has ended. bitmap_empty also counts the sets
   // that reach the bitmap in its cycle.
   always_ff @(posedge clk_core) begin
-    busy <= intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding | retire_request;
+    busy <= intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding;
   end
 
   assign quiescent = ~busy;
