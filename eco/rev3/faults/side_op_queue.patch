# STATUS[2] leaves out the side-op queue
# test: latency
# expect: case quiescent_ack_path
--- a/rtl/context_tags.sv
+++ b/rtl/context_tags.sv
@@ -733,6 +733,6 @@
   end
 
   // work held, the side-op queue fills from slot 0
-  assign holding = stage_valid || queue_valid[0];
+  assign holding = stage_valid;
 
 endmodule
