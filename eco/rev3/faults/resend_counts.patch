# STATUS[2] leaves out the open resend counts
# test: latency
# expect: reads 1 while the block holds covered work
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -1058,6 +1058,6 @@
   // behind an issue, which is then at P1, or behind a full resend table, so
   // the hold register needs no term of its own. An issue past P1 sits in
   // descriptor_out, so R1 adds only the side op.
-  assign holding = (p1_valid != '0) || side_r1_valid || r2_valid || side_set_valid || issue_set_valid || !resend_free[RESEND_BITS];
+  assign holding = (p1_valid != '0) || side_r1_valid || r2_valid || side_set_valid || issue_set_valid;
 
 endmodule
