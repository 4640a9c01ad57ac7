# ID reads the value of revision 3
# test: latency
# expect: ID
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -35,7 +35,7 @@
   input  logic         quiescent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5304;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5303;
   localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
   localparam logic [15:0] QUANTUM_RESET = 16'd8;
 
