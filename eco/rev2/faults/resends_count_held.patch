# RESENDS_SENT counts every cycle in which a resend waits for descriptor_ready
# test: counters
# expect: RESENDS_SENT
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -632,7 +632,7 @@
     if (rst_core) begin
       resend_sent <= 1'b0;
     end else begin
-      resend_sent <= descriptor_valid & descriptor_ready & descriptor_data[15];
+      resend_sent <= descriptor_valid & descriptor_data[15];
     end
   end
 
