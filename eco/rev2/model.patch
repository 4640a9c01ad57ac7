diff --git a/model/txsched_model.sv b/model/txsched_model.sv
--- a/model/txsched_model.sv
+++ b/model/txsched_model.sv
@@ -109,8 +109,15 @@
     int descriptors_sent;
     int fetches_sent;
     int writebacks_sent;
+    int resends_sent;
+    int rewinds;
     bit [2:0] error_status;
 
+    // The block counts a rewind when it applies the event, which may have
+    // waited in its event queue. That has surely happened once the first
+    // resend has moved or the queue pair has been retired.
+    int rewinds_settled;
+
     // totals for the report
     longint posted_total;
     longint issued_total;
@@ -213,6 +220,9 @@
       descriptors_sent = 0;
       fetches_sent = 0;
       writebacks_sent = 0;
+      resends_sent = 0;
+      rewinds = 0;
+      rewinds_settled = 0;
       error_status = '0;
       error = "";
     endfunction
@@ -292,6 +302,8 @@
       retransmit = beat[15];
       image = context_static[qp];
       descriptors_sent++;
+      if (beat[15])
+        resends_sent++;
       issued_total++;
       if (retired[qp]) begin
         error = $sformatf("descriptor for qp %0d psn %06h after STATUS[1] read 0 for its retire", qp, psn);
@@ -322,6 +334,7 @@
         next_psn[qp] = rewind_psn[qp];
         rewind_pending[qp] = 0;
         rewinds_seen++;
+        rewinds_settled++;
       end
       if (psn != next_psn[qp]) begin
         error = $sformatf("descriptor qp %0d psn %06h, expected %06h%s", qp, psn, next_psn[qp],
@@ -489,6 +502,7 @@
             oldest_psn[qp] = psn;
             rewind_pending[qp] = 1;
             rewind_psn[qp] = psn;
+            rewinds++;
             return EVENT_REWIND;
           end
         end
@@ -496,6 +510,7 @@
           if (!rewind_pending[qp] && inflight(qp) != 0) begin
             rewind_pending[qp] = 1;
             rewind_psn[qp] = oldest_psn[qp];
+            rewinds++;
             return EVENT_REWIND;
           end
         end
@@ -527,6 +542,8 @@
         return;
       resident[qp] = 0;
       lines_held--;
+      if (rewind_pending[qp])
+        rewinds_settled++;
       rewind_pending[qp] = 0;
       next_psn[qp] = host_next[qp];
       oldest_psn[qp] = host_oldest[qp];
