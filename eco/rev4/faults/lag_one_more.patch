# The drop counters and their error bits follow the drops one core cycle later than specified
# test: counters
# expect: case drop_lag
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -136,15 +136,23 @@
     end
   end
 
+  logic [1:0] doorbell_dropped_late;
+  logic [1:0] event_dropped_late;
+
+  always_ff @(posedge clk) begin
+    doorbell_dropped_late <= rst ? 2'd0 : doorbell_dropped;
+    event_dropped_late <= rst ? 2'd0 : event_dropped;
+  end
+
   // error status, a new event wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (rst) begin
       error_status <= 3'b000;
     end else begin
       if (write_strobe && reg_address == ADDRESS_ERROR_STATUS) begin
-        error_status <= (error_status & ~reg_write_data[2:0]) | {|event_dropped, fill_unmatched, |doorbell_dropped};
+        error_status <= (error_status & ~reg_write_data[2:0]) | {|event_dropped_late, fill_unmatched, |doorbell_dropped_late};
       end else begin
-        error_status <= error_status | {|event_dropped, fill_unmatched, |doorbell_dropped};
+        error_status <= error_status | {|event_dropped_late, fill_unmatched, |doorbell_dropped_late};
       end
     end
   end
@@ -159,9 +167,9 @@
       fetches_sent_count <= '0;
       writebacks_sent_count <= '0;
     end else begin
-      doorbells_dropped_count <= doorbells_dropped_count + 32'(doorbell_dropped);
+      doorbells_dropped_count <= doorbells_dropped_count + 32'(doorbell_dropped_late);
       fills_unmatched_count <= fills_unmatched_count + 32'(fill_unmatched);
-      events_dropped_count <= events_dropped_count + 32'(event_dropped);
+      events_dropped_count <= events_dropped_count + 32'(event_dropped_late);
       descriptors_sent_count <= descriptors_sent_count + 32'(descriptor_sent);
       fetches_sent_count <= fetches_sent_count + 32'(fetch_sent);
       writebacks_sent_count <= writebacks_sent_count + 32'(write_back_sent);
