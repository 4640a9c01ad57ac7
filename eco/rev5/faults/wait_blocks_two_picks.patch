# A waiting operation blocks its bank for every cycle that it is still held after the limit, as the earlier revisions do
# test: workload
# expect workload: case ack_beside_busy_bank
--- a/rtl/context_pipe.sv
+++ b/rtl/context_pipe.sv
@@ -94,8 +94,8 @@
   localparam logic [2:0] SIDE_VICTIM = 3'd6;
   localparam logic [2:0] SIDE_RETIRE = 3'd7;
 
-  // A side op that loses its bank this many cycles in a row blocks one
-  // pick of that bank.
+  // A side op that loses its bank this many cycles in a row blocks the
+  // next pick of that bank.
   localparam int WAIT_LIMIT = 7;
 
   localparam int RESEND_BITS = $clog2(RESEND_ENTRIES);
@@ -263,7 +263,7 @@
   logic [2:0] wait_count_next;
 
   assign hold_next_valid = cand_valid && !cand_go;
-  assign wait_count_next = !hold_next_valid ? 3'd0 : (wait_count == 3'(WAIT_LIMIT)) ? 3'd1 : wait_count + 3'd1;
+  assign wait_count_next = !hold_next_valid ? 3'd0 : (wait_count == 3'd7) ? wait_count : wait_count + 3'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -999,14 +999,10 @@
   assign pick_enable_next = !pause && !fill_start && set_room && ((DESCRIPTOR_SLOT_BITS+3)'(descriptor_free) > (DESCRIPTOR_SLOT_BITS+3)'(issues_in_flight));
   assign hold_next_bank = hold_valid ? hold_line[0] : side_line[0];
 
-  // The wait blocks one pick when its count reaches the limit. The op is
-  // still held in the blocked cycle, behind the issue picked the cycle
-  // before, and takes the freed slot one cycle later. The count then starts
-  // again, so an op held for resend room costs one pick in every seven.
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       bank_avoid_next[b] = hold_next_valid && (hold_next_bank == b[0]);
-      bank_block_next[b] = (bank_avoid_next[b] && (wait_count == 3'(WAIT_LIMIT - 1))) || (retire_block_next && ((retire_start ? side_line[0] : retire_bank) == b[0]));
+      bank_block_next[b] = (bank_avoid_next[b] && (wait_count_next >= 3'(WAIT_LIMIT))) || (retire_block_next && ((retire_start ? side_line[0] : retire_bank) == b[0]));
     end
   end
 
