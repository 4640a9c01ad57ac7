# Bit 1 of the number of events dropped in a cycle has no synchronous reset
# test: counters
# expect: EVENTS_DROPPED
--- a/rtl/go_back_n.sv
+++ b/rtl/go_back_n.sv
@@ -122,12 +122,17 @@
 
   assign reserved_dropped = pin_valid && (pin_kind == 2'd3);
 
+  logic [1:0] event_drops;
+
+  assign event_drops = {1'b0, reserved_dropped} + {1'b0, event_miss} + {1'b0, pipe_event_dropped};
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      event_dropped <= '0;
+      event_dropped[0] <= 1'b0;
     end else begin
-      event_dropped <= {1'b0, reserved_dropped} + {1'b0, event_miss} + {1'b0, pipe_event_dropped};
+      event_dropped[0] <= event_drops[0];
     end
+    event_dropped[1] <= event_drops[1];
   end
 
   // queue update
