diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -29,10 +29,12 @@ module ahb_regs (
   input  logic         event_dropped,
   input  logic         descriptor_sent,
   input  logic         fetch_sent,
-  input  logic         write_back_sent
+  input  logic         write_back_sent,
+  input  logic         resend_sent,
+  input  logic         rewind_applied
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
   localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
   localparam logic [15:0] QUANTUM_RESET = 16'd8;
 
@@ -48,6 +50,8 @@ module ahb_regs (
   localparam logic [11:0] ADDRESS_DESCRIPTORS_SENT = 12'h04C;
   localparam logic [11:0] ADDRESS_FETCHES_SENT = 12'h050;
   localparam logic [11:0] ADDRESS_WRITEBACKS_SENT = 12'h054;
+  localparam logic [11:0] ADDRESS_RESENDS_SENT = 12'h058;
+  localparam logic [11:0] ADDRESS_REWINDS = 12'h05C;
 
   logic        write_strobe;
   logic        retire_refused;
@@ -62,6 +66,8 @@ module ahb_regs (
   logic [31:0] descriptors_sent_count;
   logic [31:0] fetches_sent_count;
   logic [31:0] writebacks_sent_count;
+  logic [31:0] resends_sent_count;
+  logic [31:0] rewinds_count;
   logic [31:0] read_value;
   logic        unused_write_data;
 
@@ -161,6 +167,17 @@ module ahb_regs (
     end
   end
 
+  // go-back-N counters
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      resends_sent_count <= '0;
+      rewinds_count <= '0;
+    end else begin
+      resends_sent_count <= resends_sent_count + 32'(resend_sent);
+      rewinds_count <= rewinds_count + 32'(rewind_applied);
+    end
+  end
+
   // read mux
   always_comb begin
     read_value = 32'd0;
@@ -179,6 +196,8 @@ module ahb_regs (
       ADDRESS_DESCRIPTORS_SENT: read_value = descriptors_sent_count;
       ADDRESS_FETCHES_SENT: read_value = fetches_sent_count;
       ADDRESS_WRITEBACKS_SENT: read_value = writebacks_sent_count;
+      ADDRESS_RESENDS_SENT: read_value = resends_sent_count;
+      ADDRESS_REWINDS: read_value = rewinds_count;
       default: ;
     endcase
   end
diff --git a/rtl/txsched.sv b/rtl/txsched.sv
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -95,6 +95,8 @@ module txsched
   logic                  fetch_sent;
   logic                  write_back_sent;
   logic                  descriptor_sent;
+  logic                  resend_sent;
+  logic                  rewind_applied;
 
   // register access
   logic        reg_request;
@@ -624,6 +626,18 @@ module txsched
     end
   end
 
+  // A resend is counted from the registered handshake, as a descriptor is.
+  // A rewind is a rewind of the pipe that is not a retire.
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      resend_sent <= 1'b0;
+    end else begin
+      resend_sent <= descriptor_valid & descriptor_ready & descriptor_data[15];
+    end
+  end
+
+  assign rewind_applied = rewind_valid & ~retire_applied;
+
   ahb_regs u_ahb_regs (
     .clk              (clk_core),
     .rst              (rst_core),
@@ -647,7 +661,9 @@ module txsched
     .event_dropped    (event_dropped),
     .descriptor_sent  (descriptor_sent),
     .fetch_sent       (fetch_sent),
-    .write_back_sent  (write_back_sent)
+    .write_back_sent  (write_back_sent),
+    .resend_sent      (resend_sent),
+    .rewind_applied   (rewind_applied)
   );
 
   register_bridge u_register_bridge (
