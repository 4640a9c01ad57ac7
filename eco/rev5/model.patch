diff --git a/model/txsched_model.sv b/model/txsched_model.sv
--- a/model/txsched_model.sv
+++ b/model/txsched_model.sv
@@ -33,7 +33,7 @@
   // an accepted doorbell is held at least up to its result at the window
   localparam int DOORBELL_HELD_CYCLES = 6;
 
-  localparam logic [31:0] REVISION_ID = 32'h5458_5304;
+  localparam logic [31:0] REVISION_ID = 32'h5458_5305;
 
   // The drops of one kind at edge d reach their counter and error bit at
   // edge d + 2, so a read captured at edge d + 3 is the first to show them.
@@ -107,6 +107,7 @@
     int high_psn[QPS];
     bit resident[QPS];
     bit fetching[QPS];
+    int fetch_edge[QPS];
     bit doorbell_since_fill[QPS];
     bit rewind_pending[QPS];
     int rewind_psn[QPS];
@@ -585,6 +586,7 @@
           return 0;
         end
         fetching[qp] = 1;
+        fetch_edge[qp] = edge_now;
         lines_held++;
         return 1;
       end
@@ -603,11 +605,12 @@
       return image;
     endfunction
 
-    // fill beat taken by the block; returns 1 when it matched a fetch
+    // fill beat taken by the block; returns 1 when it matched a fetch whose
+    // request moved at an earlier edge
     function bit fill(logic [255:0] beat);
       int qp;
       qp = int'(beat[11:0]);
-      if (!started || !fetching[qp]) begin
+      if (!started || !fetching[qp] || fetch_edge[qp] == edge_now) begin
         fills_unmatched++;
         error_status[1] = 1;
         return 0;
