diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -35,7 +35,7 @@
   input  logic         quiescent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5304;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5305;
   localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
   localparam logic [15:0] QUANTUM_RESET = 16'd8;
 
diff --git a/rtl/class_arbiter.sv b/rtl/class_arbiter.sv
--- a/rtl/class_arbiter.sv
+++ b/rtl/class_arbiter.sv
@@ -5,6 +5,7 @@
   input  logic                                   rst,
   input  logic [CLASSES-1:0][CREDIT_BITS-1:0]    quantum,
   input  logic [CLASSES-1:0]                     class_ready,
+  input  logic [CLASSES-1:0]                     class_pickable,
   input  logic                                   served,
   output logic [CLASSES-1:0]                     next_choice
 );
@@ -19,6 +20,7 @@
   logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_charged;
   logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_d;
   logic [CLASSES-1:0] above_one;
+  logic [CLASSES-1:0] may_stay;
   logic [CLASS_BITS-1:0] current;
   logic [CLASS_BITS-1:0] next_class;
   logic found;
@@ -40,8 +42,11 @@
       end
     end
 
-    // the pick of this cycle is assumed to take one more
+    // the pick of this cycle is assumed to take one more. a class that
+    // cannot be picked in this cycle (pause, no descriptor slot, its banks
+    // blocked) keeps the choice on its last packet.
     assign above_one[c] = deficit_charged[c] > DEFICIT_BITS'(1);
+    assign may_stay[c] = above_one[c] | (~class_pickable[c] & deficit_charged[c][0]);
   end
 
   // current class index
@@ -54,7 +59,7 @@
     end
   end
 
-  assign stay = |(choice_q & class_ready & above_one);
+  assign stay = |(choice_q & class_ready & may_stay);
 
   // next ready class after the current one, the current one last
   always_comb begin
@@ -73,9 +78,8 @@
   // choice and deficits
   always_comb begin
     next_choice = choice_q;
-    deficit_d = deficit_charged;
-    if (!class_ready[current]) begin
-      deficit_d[current] = '0;
+    for (int c = 0; c < CLASSES; c++) begin
+      deficit_d[c] = class_ready[c] ? deficit_charged[c] : '0;
     end
     if (!stay && found) begin
       next_choice = CLASSES'(1) << next_class;
diff --git a/rtl/context_pipe.sv b/rtl/context_pipe.sv
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -94,8 +94,8 @@
   localparam logic [2:0] SIDE_VICTIM = 3'd6;
   localparam logic [2:0] SIDE_RETIRE = 3'd7;
 
-  // A side op that loses its bank this many cycles in a row blocks the
-  // next pick of that bank.
+  // A side op that loses its bank this many cycles in a row blocks one
+  // pick of that bank.
   localparam int WAIT_LIMIT = 7;
 
   localparam int RESEND_BITS = $clog2(RESEND_ENTRIES);
@@ -263,7 +263,7 @@
   logic [2:0] wait_count_next;
 
   assign hold_next_valid = cand_valid && !cand_go;
-  assign wait_count_next = !hold_next_valid ? 3'd0 : (wait_count == 3'd7) ? wait_count : wait_count + 3'd1;
+  assign wait_count_next = !hold_next_valid ? 3'd0 : (wait_count == 3'(WAIT_LIMIT)) ? 3'd1 : wait_count + 3'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -999,10 +999,14 @@
   assign pick_enable_next = !pause && !fill_start && set_room && ((DESCRIPTOR_SLOT_BITS+3)'(descriptor_free) > (DESCRIPTOR_SLOT_BITS+3)'(issues_in_flight));
   assign hold_next_bank = hold_valid ? hold_line[0] : side_line[0];
 
+  // The wait blocks one pick when its count reaches the limit. The op is
+  // still held in the blocked cycle, behind the issue picked the cycle
+  // before, and takes the freed slot one cycle later. The count then starts
+  // again, so an op held for resend room costs one pick in every seven.
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       bank_avoid_next[b] = hold_next_valid && (hold_next_bank == b[0]);
-      bank_block_next[b] = (bank_avoid_next[b] && (wait_count_next >= 3'(WAIT_LIMIT))) || (retire_block_next && ((retire_start ? side_line[0] : retire_bank) == b[0]));
+      bank_block_next[b] = (bank_avoid_next[b] && (wait_count == 3'(WAIT_LIMIT - 1))) || (retire_block_next && ((retire_start ? side_line[0] : retire_bank) == b[0]));
     end
   end
 
diff --git a/rtl/miss_handler.sv b/rtl/miss_handler.sv
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -97,6 +97,8 @@
   logic [FETCH_BITS-1:0] request_data;
   logic                  request_is_write_back;
   logic                  request_load;
+  logic [ENTRY_BITS-1:0] request_entry;
+  logic                  fetch_move;
   logic                  retire_write_back_now;
 
   // parked macro
@@ -116,6 +118,7 @@
   logic                  fill_ready_q;
   logic                  fill_take;
   logic                  fill_full_next;
+  logic [FETCH_ENTRIES-1:0] fill_fetched;
   logic [FETCH_ENTRIES-1:0] fill_match;
   logic                  fill_match_any;
   logic [ENTRY_BITS-1:0] fill_match_index;
@@ -159,10 +162,13 @@
   assign entry_free = !(&entry_valid);
 
   // fill match
+  // A fill matches an entry whose request had moved before the fill moved:
+  // fill_fetched holds the fetched flags as they were at the fill's edge,
+  // since a request that moves at that same edge cannot be answered by it.
   always_comb begin
     fill_match_index = '0;
     for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
-      fill_match[entry] = entry_valid[entry] && entry_fetched[entry] && !entry_filled[entry] && (entry_qp[entry] == fill_word[QP_BITS-1:0]);
+      fill_match[entry] = entry_valid[entry] && entry_fetched[entry] && fill_fetched[entry] && !entry_filled[entry] && (entry_qp[entry] == fill_word[QP_BITS-1:0]);
     end
     for (int entry = FETCH_ENTRIES - 1; entry >= 0; entry--) begin
       if (fill_match[entry]) begin
@@ -263,12 +269,16 @@
             entry_write_back_ready[entry] <= 1'b1;
           end
 
-          if (request_load && (order_head == ENTRY_BITS'(entry))) begin
-            if (request_is_write_back) begin
-              entry_write_back_sent[entry] <= 1'b1;
-            end else begin
-              entry_fetched[entry] <= 1'b1;
-            end
+          if (request_load && request_is_write_back && (order_head == ENTRY_BITS'(entry))) begin
+            entry_write_back_sent[entry] <= 1'b1;
+          end
+
+          // A fetch becomes matchable to fills that move after its request
+          // moves, because a stale fill taken while the request waits for
+          // fetch_ready, or at the edge at which it moves, must be dropped as
+          // unmatched (fill_fetched).
+          if (fetch_move && (request_entry == ENTRY_BITS'(entry))) begin
+            entry_fetched[entry] <= 1'b1;
           end
         end
       end
@@ -366,6 +376,8 @@
   end
 
   // fetch link
+  assign fetch_move = request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_FETCH);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       request_valid <= 1'b0;
@@ -379,13 +391,20 @@
       end else if (fetch_ready) begin
         request_valid <= 1'b0;
       end
-      fetch_sent <= request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_FETCH);
+      fetch_sent <= fetch_move;
       write_back_sent <= request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_WRITE_BACK);
     end
   end
 
   assign fetch_valid = request_valid;
 
+  // request entry, read only while request_valid is set
+  always_ff @(posedge clk) begin
+    if (request_load) begin
+      request_entry <= order_head;
+    end
+  end
+
   // write-back of the retired QP still to move
   // A retire of a QP whose line was just evicted finds nothing to change,
   // but it must not end before that write-back has moved, or the write-back
@@ -447,10 +466,11 @@
     end
   end
 
-  // fill word, read only while fill_full is set
+  // fill word and the fetched flags at its edge, read only while fill_full is set
   always_ff @(posedge clk) begin
     if (fill_take) begin
       fill_word <= fill_data;
+      fill_fetched <= entry_fetched;
     end
   end
 
diff --git a/rtl/register_bridge.sv b/rtl/register_bridge.sv
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -26,11 +26,14 @@
   input  logic        reg_error
 );
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     FABRIC_IDLE,
     FABRIC_LOAD,
     FABRIC_REQUEST,
-    FABRIC_ERROR
+    FABRIC_ERROR,
+    FABRIC_WAIT,
+    FABRIC_TAKEN,
+    FABRIC_REFUSE
   } fabric_state_t;
 
   typedef enum logic [1:0] {
@@ -64,7 +67,8 @@
   logic [4:0]  core_settle;
   logic        fabric_settled;
   logic        core_settled;
-  logic        transfer;
+  logic [1:0]  data_age;
+  logic        address_taken;
   logic        transfer_bad;
 
   // synchronizers
@@ -75,9 +79,10 @@
     .q(acknowledge_sync)
   );
 
+  // read during the fabric reset too
   sync_2ff u_core_running_sync (
     .clk(clk_fabric),
-    .rst(rst_fabric),
+    .rst(1'b0),
     .d(~rst_core),
     .q(core_running)
   );
@@ -96,8 +101,8 @@
     .q(fabric_running)
   );
 
-  // The synchronizers read 0 from their own reset for two edges, so the fabric
-  // half trusts them only after it has counted two edges out of reset.
+  // The acknowledge synchronizer reads 0 from its own reset for two edges, so
+  // the fabric half trusts it only after it has counted two edges out of reset.
   always_ff @(posedge clk_fabric) begin
     if (rst_fabric) begin
       fabric_settle <= 2'b00;
@@ -122,24 +127,74 @@
   assign core_settled = core_settle[4];
 
   // address phase decode
-  assign transfer = ahb_hsel & (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) & ahb_hready & ahb_hreadyout;
+  assign address_taken = ahb_hsel & (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) & ahb_hready;
   assign transfer_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
 
   // fabric half
-  // The held fields have no reset and never load during reset. A fabric reset
-  // drops the request while the core half may still be sampling them.
+  // The held fields have no reset. The address fields also load at an
+  // address phase taken during the reset, which the bus can only do while
+  // this slave owes it no data phase, so no request is pending then.
   always_ff @(posedge clk_fabric) begin
     if (rst_fabric) begin
-      fabric_state <= FABRIC_IDLE;
       request <= 1'b0;
-      ahb_hreadyout <= 1'b1;
       ahb_hresp <= 1'b0;
-      ahb_hrdata <= '0;
+      data_age <= 2'b00;
+
+      // Read data are kept, because HREADYOUT gated by the reset hides a
+      // response given at the edge before it, which then completes after
+      // the reset. Clearing them in a core reset defines them at power-up.
+      if (!core_running) begin
+        ahb_hrdata <= '0;
+      end
+
+      // bus tracking in reset
+      // HREADY from another slave lets the bus take an address phase for
+      // this one, which is performed after the reset. Where HREADY stays low
+      // nothing on the bus tells an owed data phase from none, so an access
+      // left open by the reset, and whatever is owed during a core reset, is
+      // answered with ERROR. The core term also sets the state at power-up.
+      if (ahb_hready) begin
+        if (address_taken) begin
+          held_address <= ahb_haddr;
+          held_write <= ahb_hwrite;
+          ahb_hreadyout <= 1'b0;
+          if (transfer_bad) begin
+            fabric_state <= FABRIC_REFUSE;
+          end else begin
+            fabric_state <= FABRIC_TAKEN;
+          end
+        end else begin
+          fabric_state <= FABRIC_IDLE;
+          ahb_hreadyout <= 1'b1;
+        end
+      end else if (!core_running) begin
+        fabric_state <= FABRIC_REFUSE;
+        ahb_hreadyout <= 1'b0;
+      end else if (fabric_state != FABRIC_TAKEN && (fabric_state != FABRIC_IDLE || ahb_hresp)) begin
+        fabric_state <= FABRIC_REFUSE;
+        ahb_hreadyout <= 1'b0;
+      end
     end else begin
+      // write data, sampled once
+      if (fabric_state == FABRIC_LOAD || fabric_state == FABRIC_TAKEN) begin
+        held_write_data <= ahb_hwdata;
+      end
+
+      // An access is requested three edges after its data phase was
+      // sampled. A reset that fell before the sample has reached the
+      // synchronized reset by then and drops it, so data driven by a master
+      // in reset are never written. Reads wait as long as writes.
+      if (fabric_state == FABRIC_WAIT) begin
+        data_age <= {data_age[0], 1'b1};
+      end else begin
+        data_age <= 2'b00;
+      end
+
       case (fabric_state)
-        FABRIC_IDLE: begin
-          ahb_hresp <= 1'b0;
-          if (transfer) begin
+        // An error answered for a data phase that another slave held across
+        // the reset can meet an address phase for this one, which is taken.
+        FABRIC_IDLE, FABRIC_REFUSE, FABRIC_ERROR: begin
+          if (address_taken) begin
             ahb_hreadyout <= 1'b0;
             held_address <= ahb_haddr;
             held_write <= ahb_hwrite;
@@ -148,13 +203,22 @@
               ahb_hresp <= 1'b1;
             end else begin
               fabric_state <= FABRIC_LOAD;
+              ahb_hresp <= 1'b0;
             end
+          end else if (fabric_state == FABRIC_REFUSE) begin
+            fabric_state <= FABRIC_ERROR;
+            ahb_hresp <= 1'b1;
+          end else if (fabric_state == FABRIC_ERROR) begin
+            fabric_state <= FABRIC_IDLE;
+            ahb_hreadyout <= 1'b1;
+          end else begin
+            ahb_hresp <= 1'b0;
           end
         end
 
-        FABRIC_LOAD: begin
-          held_write_data <= ahb_hwdata;
-          if (fabric_settled) begin
+        FABRIC_LOAD, FABRIC_TAKEN, FABRIC_WAIT: begin
+          fabric_state <= FABRIC_WAIT;
+          if (fabric_settled && data_age[1]) begin
             if (!core_running) begin
               fabric_state <= FABRIC_ERROR;
               ahb_hresp <= 1'b1;
@@ -183,7 +247,6 @@
           end
         end
 
-        // second cycle of the error response
         default: begin
           fabric_state <= FABRIC_IDLE;
           ahb_hreadyout <= 1'b1;
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -16,6 +16,22 @@
   end
 
   // scan bypass
-  assign reset_out_n = test_mode ? reset_in_n : stages[STAGES-1];
+  // The bypass is built from kit cells, so that synthesis cannot merge it
+  // into its loads. A merged form kept an arc from the reset port that the
+  // functional mode's case analysis of test_mode does not cut.
+  logic test_mode_n;
+
+  INVx1_ASAP7_75t_L u_test_mode_inverter (
+    .A(test_mode),
+    .Y(test_mode_n)
+  );
+
+  AO22x1_ASAP7_75t_L u_bypass (
+    .A1(test_mode),
+    .A2(reset_in_n),
+    .B1(test_mode_n),
+    .B2(stages[STAGES-1]),
+    .Y(reset_out_n)
+  );
 
 endmodule
diff --git a/rtl/sched_window.sv b/rtl/sched_window.sv
--- a/rtl/sched_window.sv
+++ b/rtl/sched_window.sv
@@ -66,12 +66,14 @@
   logic served_q;
   logic [1:0] bank_ready_q;
   logic [CLASSES-1:0] class_ready_q;
+  logic [CLASSES-1:0][1:0] class_bank_ready_q;
 
   logic [ENTRIES-1:0] grant;
   logic [ENTRIES-1:0] pick_ready;
   logic [ENTRIES-1:0] class_match;
   logic [CLASSES-1:0] next_choice;
   logic [1:0] bank_ok;
+  logic [CLASSES-1:0] class_pickable;
 
   // match buses
   logic [ENTRIES-1:0] op_same;
@@ -328,13 +330,16 @@
   // ready summaries
   logic [1:0] bank_ready_d;
   logic [CLASSES-1:0] class_ready_d;
+  logic [CLASSES-1:0][1:0] class_bank_ready_d;
 
   always_comb begin
     bank_ready_d = '0;
     class_ready_d = '0;
+    class_bank_ready_d = '0;
     for (int i = 0; i < ENTRIES; i++) begin
       bank_ready_d[line_q[i][0]] |= ready_q[i];
       class_ready_d[class_q[i]] |= ready_q[i];
+      class_bank_ready_d[class_q[i]][line_q[i][0]] |= ready_q[i];
     end
   end
 
@@ -342,19 +347,27 @@
     if (rst) begin
       bank_ready_q <= '0;
       class_ready_q <= '0;
+      class_bank_ready_q <= '0;
     end else begin
       bank_ready_q <= bank_ready_d;
       class_ready_q <= class_ready_d;
+      class_bank_ready_q <= class_bank_ready_d;
     end
   end
 
+  // classes with a ready flag in a bank open for this cycle's pick
+  for (genvar c = 0; c < CLASSES; c++) begin : g_pickable
+    assign class_pickable[c] = |(class_bank_ready_q[c] & bank_ok);
+  end
+
   class_arbiter u_class_arbiter (
-    .clk         (clk),
-    .rst         (rst),
-    .quantum     (quantum),
-    .class_ready (class_ready_q),
-    .served      (served_q),
-    .next_choice (next_choice)
+    .clk            (clk),
+    .rst            (rst),
+    .quantum        (quantum),
+    .class_ready    (class_ready_q),
+    .class_pickable (class_pickable),
+    .served         (served_q),
+    .next_choice    (next_choice)
   );
 
   // grant register
