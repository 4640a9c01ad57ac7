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
