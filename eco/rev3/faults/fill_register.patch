# STATUS[2] leaves out the fill register
# test: latency
# expect: case quiescent_unmatched_fill
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -457,6 +457,6 @@
   // work held
   // An entry lives from its allocation to its last replay, which covers its
   // requests, the wait for its fill and its parked doorbells.
-  assign holding = (entry_valid != '0) || fill_full;
+  assign holding = entry_valid != '0;
 
 endmodule
