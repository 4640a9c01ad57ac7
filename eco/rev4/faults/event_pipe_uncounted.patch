# EVENTS_DROPPED leaves out events dropped by a bank pipe
# test: counters
# expect: EVENTS_DROPPED
--- a/rtl/go_back_n.sv
+++ b/rtl/go_back_n.sv
@@ -126,7 +126,7 @@
     if (rst) begin
       event_dropped <= '0;
     end else begin
-      event_dropped <= {1'b0, reserved_dropped} + {1'b0, event_miss} + {1'b0, pipe_event_dropped};
+      event_dropped <= {1'b0, reserved_dropped} + {1'b0, event_miss};
     end
   end
 
