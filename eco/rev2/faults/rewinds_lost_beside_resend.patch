# REWINDS misses a rewind applied in the cycle after a resend moved
# test: counters
# expect: REWINDS
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -174,7 +174,7 @@
       rewinds_count <= '0;
     end else begin
       resends_sent_count <= resends_sent_count + 32'(resend_sent);
-      rewinds_count <= rewinds_count + 32'(rewind_applied);
+      rewinds_count <= rewinds_count + 32'(rewind_applied & ~resend_sent);
     end
   end
 
