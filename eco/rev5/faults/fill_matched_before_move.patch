# A fetch can be matched by a fill from the edge at which its request is loaded, before it moves, as in the earlier revisions
# test: miss
# expect miss: case fill_before_fetch_moved
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -97,8 +97,6 @@
   logic [FETCH_BITS-1:0] request_data;
   logic                  request_is_write_back;
   logic                  request_load;
-  logic [ENTRY_BITS-1:0] request_entry;
-  logic                  fetch_move;
   logic                  retire_write_back_now;
 
   // parked macro
@@ -269,16 +267,12 @@
             entry_write_back_ready[entry] <= 1'b1;
           end
 
-          if (request_load && request_is_write_back && (order_head == ENTRY_BITS'(entry))) begin
-            entry_write_back_sent[entry] <= 1'b1;
-          end
-
-          // A fetch becomes matchable to fills that move after its request
-          // moves, because a stale fill taken while the request waits for
-          // fetch_ready, or at the edge at which it moves, must be dropped as
-          // unmatched (fill_fetched).
-          if (fetch_move && (request_entry == ENTRY_BITS'(entry))) begin
-            entry_fetched[entry] <= 1'b1;
+          if (request_load && (order_head == ENTRY_BITS'(entry))) begin
+            if (request_is_write_back) begin
+              entry_write_back_sent[entry] <= 1'b1;
+            end else begin
+              entry_fetched[entry] <= 1'b1;
+            end
           end
         end
       end
@@ -376,8 +370,6 @@
   end
 
   // fetch link
-  assign fetch_move = request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_FETCH);
-
   always_ff @(posedge clk) begin
     if (rst) begin
       request_valid <= 1'b0;
@@ -391,20 +383,13 @@
       end else if (fetch_ready) begin
         request_valid <= 1'b0;
       end
-      fetch_sent <= fetch_move;
+      fetch_sent <= request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_FETCH);
       write_back_sent <= request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_WRITE_BACK);
     end
   end
 
   assign fetch_valid = request_valid;
 
-  // request entry, read only while request_valid is set
-  always_ff @(posedge clk) begin
-    if (request_load) begin
-      request_entry <= order_head;
-    end
-  end
-
   // write-back of the retired QP still to move
   // A retire of a QP whose line was just evicted finds nothing to change,
   // but it must not end before that write-back has moved, or the write-back
