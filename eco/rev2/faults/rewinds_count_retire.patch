# REWINDS also counts a retire, which passes the bank pipe as a rewind
# test: counters
# expect: REWINDS after a retire
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -636,7 +636,7 @@
     end
   end
 
-  assign rewind_applied = rewind_valid & ~retire_applied;
+  assign rewind_applied = rewind_valid;
 
   ahb_regs u_ahb_regs (
     .clk              (clk_core),
