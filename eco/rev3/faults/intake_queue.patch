# STATUS[2] leaves out the doorbell intake
# test: latency
# expect: case quiescent_intake_head
--- a/rtl/doorbell_intake.sv
+++ b/rtl/doorbell_intake.sv
@@ -161,6 +161,6 @@
   end
 
   // work held, the queue fills from entry 0
-  assign holding = entry_valid[0];
+  assign holding = 1'b0;
 
 endmodule
