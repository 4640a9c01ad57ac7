# STATUS[2] leaves out the ready bitmap, its set queue, held row and offer
# test: latency
# expect: case quiescent_ack_path
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -661,7 +661,7 @@
   // not read before the sweep has ended. bitmap_empty also counts the sets
   // that reach the bitmap in its cycle.
   always_ff @(posedge clk_core) begin
-    busy <= intake_holding | lookup_holding | pipe_holding | window_holding | ~bitmap_empty | descriptor_holding | handler_holding | event_holding | retire_request;
+    busy <= intake_holding | lookup_holding | pipe_holding | window_holding | descriptor_holding | handler_holding | event_holding | retire_request;
   end
 
   assign quiescent = ~busy;
