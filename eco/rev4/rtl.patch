diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -24,9 +24,9 @@
 
   // status
   input  logic         core_ready,
-  input  logic         doorbell_dropped,
+  input  logic [1:0]   doorbell_dropped,
   input  logic         fill_unmatched,
-  input  logic         event_dropped,
+  input  logic [1:0]   event_dropped,
   input  logic         descriptor_sent,
   input  logic         fetch_sent,
   input  logic         write_back_sent,
@@ -35,7 +35,7 @@
   input  logic         quiescent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5303;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5304;
   localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
   localparam logic [15:0] QUANTUM_RESET = 16'd8;
 
@@ -142,9 +142,9 @@
       error_status <= 3'b000;
     end else begin
       if (write_strobe && reg_address == ADDRESS_ERROR_STATUS) begin
-        error_status <= (error_status & ~reg_write_data[2:0]) | {event_dropped, fill_unmatched, doorbell_dropped};
+        error_status <= (error_status & ~reg_write_data[2:0]) | {|event_dropped, fill_unmatched, |doorbell_dropped};
       end else begin
-        error_status <= error_status | {event_dropped, fill_unmatched, doorbell_dropped};
+        error_status <= error_status | {|event_dropped, fill_unmatched, |doorbell_dropped};
       end
     end
   end
diff --git a/rtl/context_pipe.sv b/rtl/context_pipe.sv
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -78,7 +78,7 @@
 
   input  logic                            doorbell_zero_dropped,
   input  logic                            doorbell_retired,
-  output logic                            doorbell_dropped,
+  output logic [1:0]                      doorbell_dropped,
   output logic                            event_dropped,
 
   output logic                            holding
@@ -1036,19 +1036,12 @@
 
   // doorbell drop count
   // An overflow here and a zero-count or retired doorbell at the intake can
-  // meet in one cycle, so the later ones are carried and counted after it.
-  logic [2:0] drop_backlog;
-  logic [2:0] drop_total;
-
-  assign drop_total = drop_backlog + {2'b00, doorbell_overflow} + {2'b00, doorbell_zero_dropped} + {2'b00, doorbell_retired};
-
+  // meet in one cycle, so the cycle's number of drops is passed on whole.
   always_ff @(posedge clk) begin
     if (rst) begin
-      drop_backlog <= '0;
-      doorbell_dropped <= 1'b0;
+      doorbell_dropped <= '0;
     end else begin
-      drop_backlog <= drop_total - {2'b00, drop_total != '0};
-      doorbell_dropped <= drop_total != '0;
+      doorbell_dropped <= {1'b0, doorbell_overflow} + {1'b0, doorbell_zero_dropped} + {1'b0, doorbell_retired};
     end
   end
 
diff --git a/rtl/go_back_n.sv b/rtl/go_back_n.sv
--- a/rtl/go_back_n.sv
+++ b/rtl/go_back_n.sv
@@ -20,7 +20,7 @@
   input  logic [4:0]            resend_free,
 
   input  logic                  pipe_event_dropped,
-  output logic                  event_dropped,
+  output logic [1:0]            event_dropped,
 
   output logic                  holding
 );
@@ -117,21 +117,16 @@
 
   // drop count
   // A reserved kind here, a lookup miss and a pipe drop can meet in one
-  // cycle. The extra ones are carried and counted in later cycles.
-  logic       reserved_dropped;
-  logic [2:0] drop_backlog;
-  logic [2:0] drop_total;
+  // cycle, so the cycle's number of drops is passed on whole.
+  logic reserved_dropped;
 
   assign reserved_dropped = pin_valid && (pin_kind == 2'd3);
-  assign drop_total = drop_backlog + {2'b00, reserved_dropped} + {2'b00, event_miss} + {2'b00, pipe_event_dropped};
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      drop_backlog <= '0;
-      event_dropped <= 1'b0;
+      event_dropped <= '0;
     end else begin
-      drop_backlog <= drop_total - {2'b00, drop_total != '0};
-      event_dropped <= drop_total != '0;
+      event_dropped <= {1'b0, reserved_dropped} + {1'b0, event_miss} + {1'b0, pipe_event_dropped};
     end
   end
 
diff --git a/rtl/txsched.sv b/rtl/txsched.sv
--- a/rtl/txsched.sv
+++ b/rtl/txsched.sv
@@ -89,8 +89,8 @@
   logic                  retire_write_back_pending;
   logic [CREDIT_BITS-1:0] inflight_limit;
   logic [CLASSES*CREDIT_BITS-1:0] quantum;
-  logic                  doorbell_dropped;
-  logic                  event_dropped;
+  logic [1:0]            doorbell_dropped;
+  logic [1:0]            event_dropped;
   logic                  fill_unmatched;
   logic                  fetch_sent;
   logic                  write_back_sent;
