# STATUS[2] leaves out the window entries and the grant register
# test: latency
# expect: case quiescent_paused_entry
--- a/rtl/sched_window.sv
+++ b/rtl/sched_window.sv
@@ -436,6 +436,6 @@
   // free_entries reaches ENTRIES, a power of two, only when no entry was
   // valid and none was inserted in the cycle before. An entry is valid in its
   // pick cycle, so this also covers the grant register.
-  assign holding = !free_entries[EIDX] || reject_set_bitmap;
+  assign holding = reject_set_bitmap;
 
 endmodule
