# DOORBELLS_DROPPED leaves out doorbells dropped by a retire at the head of the intake
# test: counters
# expect: DOORBELLS_DROPPED
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -1041,7 +1041,7 @@
     if (rst) begin
       doorbell_dropped <= '0;
     end else begin
-      doorbell_dropped <= {1'b0, doorbell_overflow} + {1'b0, doorbell_zero_dropped} + {1'b0, doorbell_retired};
+      doorbell_dropped <= {1'b0, doorbell_overflow} + {1'b0, doorbell_zero_dropped};
     end
   end
 
