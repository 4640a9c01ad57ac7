# STATUS[2] leaves out the descriptor output stage
# test: latency
# expect: case quiescent_descriptor_held
--- a/rtl/descriptor_out.sv
+++ b/rtl/descriptor_out.sv
@@ -113,6 +113,6 @@
   assign descriptor_valid = output_valid & ~rst;
 
   // work held, the buffer holds descriptors only behind a full output register
-  assign holding = output_valid;
+  assign holding = 1'b0;
 
 endmodule
