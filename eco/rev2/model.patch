diff --git a/model/txsched_model.sv b/model/txsched_model.sv
--- a/model/txsched_model.sv
+++ b/model/txsched_model.sv
@@ -111,8 +111,15 @@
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
@@ -217,6 +224,9 @@
       descriptors_sent = 0;
       fetches_sent = 0;
       writebacks_sent = 0;
+      resends_sent = 0;
+      rewinds = 0;
+      rewinds_settled = 0;
       error_status = '0;
       error = "";
     endfunction
@@ -342,6 +352,8 @@
       retransmit = beat[15];
       image = context_static[qp];
       descriptors_sent++;
+      if (beat[15])
+        resends_sent++;
       issued_total++;
       if (retired[qp]) begin
         error = $sformatf("descriptor for qp %0d psn %06h after STATUS[1] read 0 for its retire", qp, psn);
@@ -373,6 +385,7 @@
         next_psn[qp] = rewind_psn[qp];
         rewind_pending[qp] = 0;
         rewinds_seen++;
+        rewinds_settled++;
       end
       if (psn != next_psn[qp]) begin
         error = $sformatf("descriptor qp %0d psn %06h, expected %06h%s", qp, psn, next_psn[qp],
@@ -398,7 +411,8 @@
       next_psn[qp] = (psn + 1) & PSN_MASK;
       if (!expect_retransmit)
         high_psn[qp] = next_psn[qp];
-      if (inflight(qp) > inflight_bound(qp)) begin
+      // packets sent again are not held back by the limit
+      if (!retransmit && inflight(qp) > inflight_bound(qp)) begin
         error = $sformatf("descriptor qp %0d psn %06h makes %0d in flight, limit %0d%s", qp, psn, inflight(qp), limit,
                           granted_bound[qp] > limit ? $sformatf(", allowance kept from a higher limit up to %0d", granted_bound[qp]) : "");
         return 0;
@@ -544,6 +558,7 @@
             rewind_pending[qp] = 1;
             rewind_psn[qp] = psn;
             rewind_limit[qp] = limit;
+            rewinds++;
             return EVENT_REWIND;
           end
         end
@@ -552,6 +567,7 @@
             rewind_pending[qp] = 1;
             rewind_psn[qp] = oldest_psn[qp];
             rewind_limit[qp] = limit;
+            rewinds++;
             return EVENT_REWIND;
           end
         end
@@ -584,6 +600,8 @@
         return;
       resident[qp] = 0;
       lines_held--;
+      if (rewind_pending[qp])
+        rewinds_settled++;
       rewind_pending[qp] = 0;
       next_psn[qp] = host_next[qp];
       oldest_psn[qp] = host_oldest[qp];
