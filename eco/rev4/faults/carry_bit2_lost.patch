# Bits 2 and up of DOORBELLS_DROPPED add only the carry of a count of one, so two drops in one cycle lose their carry into bit 2
# test: counters
# expect: DOORBELLS_DROPPED
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -159,7 +159,8 @@
       fetches_sent_count <= '0;
       writebacks_sent_count <= '0;
     end else begin
-      doorbells_dropped_count <= doorbells_dropped_count + 32'(doorbell_dropped);
+      doorbells_dropped_count[1:0] <= doorbells_dropped_count[1:0] + doorbell_dropped;
+      doorbells_dropped_count[31:2] <= doorbells_dropped_count[31:2] + 30'(&doorbells_dropped_count[1:0] && doorbell_dropped != 2'd0);
       fills_unmatched_count <= fills_unmatched_count + 32'(fill_unmatched);
       events_dropped_count <= events_dropped_count + 32'(event_dropped);
       descriptors_sent_count <= descriptors_sent_count + 32'(descriptor_sent);
