# Bit 1 of the number of doorbells dropped in a cycle has no synchronous reset
# test: counters
# expect: DOORBELLS_DROPPED
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -1037,12 +1037,17 @@
   // doorbell drop count
   // An overflow here and a zero-count or retired doorbell at the intake can
   // meet in one cycle, so the cycle's number of drops is passed on whole.
+  logic [1:0] doorbell_drops;
+
+  assign doorbell_drops = {1'b0, doorbell_overflow} + {1'b0, doorbell_zero_dropped} + {1'b0, doorbell_retired};
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      doorbell_dropped <= '0;
+      doorbell_dropped[0] <= 1'b0;
     end else begin
-      doorbell_dropped <= {1'b0, doorbell_overflow} + {1'b0, doorbell_zero_dropped} + {1'b0, doorbell_retired};
+      doorbell_dropped[0] <= doorbell_drops[0];
     end
+    doorbell_dropped[1] <= doorbell_drops[1];
   end
 
   // work held
