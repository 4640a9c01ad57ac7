# An address phase that the bus takes while the fabric domain is in reset is not held, and its data phase ends with OKAY after the reset, as in the earlier revisions
# test: fabric_reset
# expect fabric_reset: case reset_alone_access
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -154,7 +154,7 @@
       // left open by the reset, and whatever is owed during a core reset, is
       // answered with ERROR. The core term also sets the state at power-up.
       if (ahb_hready) begin
-        if (address_taken) begin
+        if (address_taken && !rst_fabric) begin
           held_address <= ahb_haddr;
           held_write <= ahb_hwrite;
           ahb_hreadyout <= 1'b0;
