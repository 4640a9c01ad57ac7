# A fill is matched against the fetched flags of the cycle after its edge, so a stale fill that moves at the edge at which the request moves matches that request, as in the first layout of revision 5
# test: miss
# expect miss: case fill_at_fetch_edge: qp [0-9]* sent [0-9]* descriptors from psn 52f079
# expect miss: case fill_at_fetch_edge: FILLS_UNMATCHED reads
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -118,7 +118,6 @@
   logic                  fill_ready_q;
   logic                  fill_take;
   logic                  fill_full_next;
-  logic [FETCH_ENTRIES-1:0] fill_fetched;
   logic [FETCH_ENTRIES-1:0] fill_match;
   logic                  fill_match_any;
   logic [ENTRY_BITS-1:0] fill_match_index;
@@ -162,13 +161,10 @@
   assign entry_free = !(&entry_valid);
 
   // fill match
-  // A fill matches an entry whose request had moved before the fill moved:
-  // fill_fetched holds the fetched flags as they were at the fill's edge,
-  // since a request that moves at that same edge cannot be answered by it.
   always_comb begin
     fill_match_index = '0;
     for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
-      fill_match[entry] = entry_valid[entry] && entry_fetched[entry] && fill_fetched[entry] && !entry_filled[entry] && (entry_qp[entry] == fill_word[QP_BITS-1:0]);
+      fill_match[entry] = entry_valid[entry] && entry_fetched[entry] && !entry_filled[entry] && (entry_qp[entry] == fill_word[QP_BITS-1:0]);
     end
     for (int entry = FETCH_ENTRIES - 1; entry >= 0; entry--) begin
       if (fill_match[entry]) begin
@@ -273,10 +269,9 @@
             entry_write_back_sent[entry] <= 1'b1;
           end
 
-          // A fetch becomes matchable to fills that move after its request
-          // moves, because a stale fill taken while the request waits for
-          // fetch_ready, or at the edge at which it moves, must be dropped as
-          // unmatched (fill_fetched).
+          // A fetch becomes matchable only when its request moves, because a
+          // stale fill taken while the request waits for fetch_ready must be
+          // dropped as unmatched.
           if (fetch_move && (request_entry == ENTRY_BITS'(entry))) begin
             entry_fetched[entry] <= 1'b1;
           end
@@ -466,11 +461,10 @@
     end
   end
 
-  // fill word and the fetched flags at its edge, read only while fill_full is set
+  // fill word, read only while fill_full is set
   always_ff @(posedge clk) begin
     if (fill_take) begin
       fill_word <= fill_data;
-      fill_fetched <= entry_fetched;
     end
   end
 
