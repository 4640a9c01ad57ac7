diff --git a/model/txsched_model.sv b/model/txsched_model.sv
--- a/model/txsched_model.sv
+++ b/model/txsched_model.sv
@@ -33,6 +33,16 @@
   // an accepted doorbell is held at least up to its result at the window
   localparam int DOORBELL_HELD_CYCLES = 6;
 
+  localparam logic [31:0] REVISION_ID = 32'h5458_5304;
+
+  // The drops of one kind at edge d reach their counter and error bit at
+  // edge d + 2, so a read captured at edge d + 3 is the first to show them.
+  localparam int DROP_LAG = 3;
+  localparam int DROP_DOORBELL = 0;
+  localparam int DROP_EVENT = 1;
+  localparam int MOST_DROPS_PER_EDGE = 3;
+  localparam int EDGE_UNKNOWN = 32'h7fff_ffff;
+
   function automatic int psn_distance(int to_psn, int from_psn);
     return (to_psn - from_psn) & PSN_MASK;
   endfunction
@@ -135,6 +145,21 @@
     int rewinds;
     bit [2:0] error_status;
 
+    // Drops of each kind not yet surely counted, with the edges between
+    // which each can fall, and the drops that every later read includes.
+    // A drop at an input beat falls at its edge. Any other falls after its
+    // beat, at a time that the ports bound only once a read has shown it.
+    int edge_now;
+    int drop_early[2][$];
+    int drop_late[2][$];
+    int drops_counted[2];
+    int drops_total[2];
+    int counter_last[2];
+    int counter_last_edge[2];
+    bit error_shown[2];
+    bit error_clear_unsure[2];
+    int error_clear_total[2];
+
     // STATUS[2]. A queue pair with credits and room has covered work, unless
     // it may have been left without an entry at a lower limit: a raise
     // re-arms nothing, so only an ACK, a rewind or a doorbell makes it sure
@@ -266,6 +291,17 @@
       rewinds_settled = 0;
       error_status = '0;
       error = "";
+      for (int kind = 0; kind < 2; kind++) begin
+        drop_early[kind].delete();
+        drop_late[kind].delete();
+        drops_counted[kind] = 0;
+        drops_total[kind] = 0;
+        counter_last[kind] = 0;
+        counter_last_edge[kind] = -1000;
+        error_shown[kind] = 0;
+        error_clear_unsure[kind] = 0;
+        error_clear_total[kind] = 0;
+      end
       limit_floor = limit;
       for (int qp = 0; qp < QPS; qp++) begin
         held_back[qp] = 0;
@@ -390,6 +426,7 @@
       if (count == 0 || posted_open(qp) + count > CREDIT_MAX) begin
         doorbells_dropped++;
         error_status[0] = 1;
+        drop(DROP_DOORBELL, count == 0);
         return 0;
       end
       recent_count[(recent_next + 7) % 8] = count;
@@ -595,9 +632,10 @@
       int psn;
       qp = int'(beat[11:0]);
       psn = int'(beat[39:16]);
-      if (!resident[qp]) begin
+      if (!resident[qp] || beat[13:12] == 2'd3) begin
         events_dropped++;
         error_status[2] = 1;
+        drop(DROP_EVENT, beat[13:12] == 2'd3);
         return EVENT_DROPPED;
       end
       case (beat[13:12])
@@ -633,6 +671,7 @@
       endcase
       events_dropped++;
       error_status[2] = 1;
+      drop(DROP_EVENT, 0);
       return EVENT_DROPPED;
     endfunction
 
@@ -729,6 +768,7 @@
       if (value != doorbells_dropped)
         error_status[0] = 1;
       doorbells_dropped_free -= value - doorbells_dropped;
+      drops_total[DROP_DOORBELL] += value - doorbells_dropped;
       doorbells_dropped = value;
       return 1;
     endfunction
@@ -745,6 +785,136 @@
       doorbells_dropped_free = 0;
     endfunction
 
+    // a drop decided at the current edge, which falls there at an input beat
+    function void drop(int kind, bit at_beat);
+      drops_total[kind]++;
+      drop_early[kind].push_back(at_beat ? edge_now : edge_now + 1);
+      drop_late[kind].push_back(at_beat ? edge_now : EDGE_UNKNOWN);
+    endfunction
+
+    // Late doorbells of a retired queue pair that are surely dropped, for
+    // instance those held in the intake behind a head with no victim.
+    function void late_doorbells_dropped(int count);
+      doorbells_dropped += count;
+      doorbells_dropped_free -= count;
+      error_status[0] = 1;
+      for (int i = 0; i < count; i++)
+        drop(DROP_DOORBELL, 0);
+    endfunction
+
+    // drops that a read captured at edge e surely shows, and those it may show
+    function int drops_sure(int kind, int e);
+      int sure;
+      sure = drops_counted[kind];
+      for (int i = 0; i < drop_late[kind].size(); i++)
+        if (drop_late[kind][i] != EDGE_UNKNOWN && drop_late[kind][i] + DROP_LAG <= e)
+          sure++;
+      return sure;
+    endfunction
+
+    function int drops_possible(int kind, int e);
+      int possible;
+      possible = drops_counted[kind];
+      for (int i = 0; i < drop_early[kind].size(); i++)
+        if (drop_early[kind][i] + DROP_LAG <= e)
+          possible++;
+      return kind == DROP_DOORBELL ? possible + doorbells_dropped_free : possible;
+    endfunction
+
+    // The counter of a kind read as value, captured at an edge from first to
+    // last. No more than three drops of a kind fall at one edge, and reads
+    // are captured in the order in which they were issued.
+    function bit counter_read(int kind, int value, int first, int last);
+      string name;
+      int sure;
+      int possible;
+      int moved;
+      name = "DOORBELLS_DROPPED";
+      if (kind == DROP_EVENT)
+        name = "EVENTS_DROPPED";
+      sure = drops_sure(kind, first);
+      possible = drops_possible(kind, last);
+      if (counter_last[kind] > sure)
+        sure = counter_last[kind];
+      if (value < sure) begin
+        error = $sformatf("%s reads %0d, captured at an edge from %0d to %0d, by which at least %0d drops are counted: %0d lost",
+                          name, value, first, last, sure, sure - value);
+        return 0;
+      end
+      if (value > possible) begin
+        error = $sformatf("%s reads %0d, captured at an edge from %0d to %0d, by which at most %0d drops can be counted",
+                          name, value, first, last, possible);
+        return 0;
+      end
+      moved = value - counter_last[kind];
+      if (counter_last_edge[kind] > -1000 && moved > MOST_DROPS_PER_EDGE * (last - counter_last_edge[kind])) begin
+        error = $sformatf("%s reads %0d, %0d more than the read captured at edge %0d or later, which exceeds three a cycle up to edge %0d",
+                          name, value, moved, counter_last_edge[kind], last);
+        return 0;
+      end
+      if (value > error_clear_total[kind])
+        error_shown[kind] = 1;
+      counter_last[kind] = value;
+      counter_last_edge[kind] = first;
+
+      // what the read settles
+      for (int i = drop_late[kind].size() - 1; i >= 0; i--)
+        if ((drop_late[kind][i] != EDGE_UNKNOWN && drop_late[kind][i] + DROP_LAG <= first) ||
+            (value == possible && drop_early[kind][i] + DROP_LAG <= last)) begin
+          drop_early[kind].delete(i);
+          drop_late[kind].delete(i);
+          drops_counted[kind]++;
+        end
+      return 1;
+    endfunction
+
+    // ERROR_STATUS[0] or [2] of a read captured at an edge from first to
+    // last: 1 or 0 where the model is sure, otherwise -1
+    function int error_expected(int kind, int first, int last);
+      bit may;
+      if (error_shown[kind] || drops_sure(kind, first) > error_clear_total[kind])
+        return 1;
+      may = error_clear_unsure[kind] || drops_possible(kind, last) > error_clear_total[kind];
+      return may ? -1 : 0;
+    endfunction
+
+    function bit error_read(logic [2:0] value, int first, int last);
+      for (int kind = 0; kind < 2; kind++) begin
+        int expected;
+        expected = error_expected(kind, first, last);
+        if (expected >= 0 && value[2 * kind] != expected[0]) begin
+          error = $sformatf("ERROR_STATUS[%0d] reads %0d, captured at an edge from %0d to %0d, expected %0d from the %0d drops of its kind since it was cleared",
+                            2 * kind, value[2 * kind], first, last, expected, drops_total[kind] - error_clear_total[kind]);
+          return 0;
+        end
+        if (value[2 * kind])
+          error_shown[kind] = 1;
+      end
+      return 1;
+    endfunction
+
+    // A write of 1 to ERROR_STATUS[0] or [2]. A drop counted in the cycle
+    // of the write or later sets the bit again, so one not yet counted
+    // leaves the bit unsure until a quiet point.
+    function void error_cleared(logic [2:0] mask);
+      for (int kind = 0; kind < 2; kind++)
+        if (mask[2 * kind]) begin
+          error_shown[kind] = 0;
+          error_clear_unsure[kind] = drop_late[kind].size() != 0;
+          error_clear_total[kind] = drops_total[kind];
+        end
+    endfunction
+
+    // every drop so far has been counted, as at a quiet point
+    function void drops_settled();
+      for (int kind = 0; kind < 2; kind++) begin
+        drops_counted[kind] = drops_total[kind];
+        drop_early[kind].delete();
+        drop_late[kind].delete();
+        error_clear_unsure[kind] = 0;
+      end
+    endfunction
+
     function bit quiet(int qp);
       return credits[qp] == 0 && inflight(qp) == 0 && !rewind_pending[qp];
     endfunction
@@ -815,6 +985,7 @@
     // Lists: a window entry, re-armed queue pair or resend count may be held.
     function void status_cycle(int c, bit output_held);
       int slot;
+      edge_now = c;
       slot = c % STATUS_HISTORY;
       cycle_index[slot] = c;
       cycle_busy[slot] = output_held || c <= held_until || work_count[WORK_BUSY] != 0;
