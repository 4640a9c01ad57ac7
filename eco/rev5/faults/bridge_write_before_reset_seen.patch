# A write goes to the core at the edge that samples its data, before a fabric reset that fell ahead of that edge can drop it, as in the earlier revisions
# test: fabric_reset
# expect fabric_reset: case master_reset_write
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -218,7 +218,7 @@
 
         FABRIC_LOAD, FABRIC_TAKEN, FABRIC_WAIT: begin
           fabric_state <= FABRIC_WAIT;
-          if (fabric_settled && data_age[1]) begin
+          if (fabric_settled) begin
             if (!core_running) begin
               fabric_state <= FABRIC_ERROR;
               ahb_hresp <= 1'b1;
