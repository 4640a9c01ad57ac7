# STATUS[2] leaves out the event pin register
# test: latency
# expect: case quiescent_dropped_event
--- a/rtl/go_back_n.sv
+++ b/rtl/go_back_n.sv
@@ -220,6 +220,6 @@
   end
 
   // work held, the queue fills from entry 0
-  assign holding = pin_valid || entry_valid[0];
+  assign holding = entry_valid[0];
 
 endmodule
