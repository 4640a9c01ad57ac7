# ERROR_STATUS[0] and [2] follow bit 0 of the drops of the cycle, so two drops in one cycle leave them clear
# test: counters
# expect: ERROR_STATUS
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -142,9 +142,9 @@
       error_status <= 3'b000;
     end else begin
       if (write_strobe && reg_address == ADDRESS_ERROR_STATUS) begin
-        error_status <= (error_status & ~reg_write_data[2:0]) | {|event_dropped, fill_unmatched, |doorbell_dropped};
+        error_status <= (error_status & ~reg_write_data[2:0]) | {event_dropped[0], fill_unmatched, doorbell_dropped[0]};
       end else begin
-        error_status <= error_status | {|event_dropped, fill_unmatched, |doorbell_dropped};
+        error_status <= error_status | {event_dropped[0], fill_unmatched, doorbell_dropped[0]};
       end
     end
   end
