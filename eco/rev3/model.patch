diff --git a/model/txsched_model.sv b/model/txsched_model.sv
--- a/model/txsched_model.sv
+++ b/model/txsched_model.sv
@@ -13,6 +13,26 @@
     EVENT_DROPPED
   } event_result_e;
 
+  // what the ports tell of a queue pair's work in the block
+  typedef enum int {
+    WORK_NONE,
+    WORK_HELD,
+    WORK_UNSURE,
+    WORK_BUSY
+  } work_e;
+
+  // STATUS[2] history, in core cycles
+  localparam int STATUS_HISTORY = 1024;
+
+  // Longest time a beat's own work can stay in the block without showing at
+  // the ports: a hit's 12 cycles (section Latency), 7 cycles of waiting for
+  // a bank slot and a lookup behind one request of each other kind (section
+  // Throughput).
+  localparam int SETTLE_CYCLES = 12 + 7 + 2;
+
+  // an accepted doorbell is held at least up to its result at the window
+  localparam int DOORBELL_HELD_CYCLES = 6;
+
   function automatic int psn_distance(int to_psn, int from_psn);
     return (to_psn - from_psn) & PSN_MASK;
   endfunction
@@ -115,6 +135,23 @@
     int rewinds;
     bit [2:0] error_status;
 
+    // STATUS[2]. A queue pair with credits and room has covered work, unless
+    // it may have been left without an entry at a lower limit: a raise
+    // re-arms nothing, so only an ACK, a rewind or a doorbell makes it sure
+    // again. held_back marks credits that the limit surely holds back.
+    int limit_floor;
+    bit held_back[QPS];
+    bit maybe_held[QPS];
+    work_e work[QPS];
+    int work_count[4];
+    int retires_open;
+    int held_until;
+    int settle_until;
+    bit cycle_busy[STATUS_HISTORY];
+    bit cycle_unsure[STATUS_HISTORY];
+    bit cycle_lists[STATUS_HISTORY];
+    int cycle_index[STATUS_HISTORY];
+
     // The block counts a rewind when it applies the event, which may have
     // waited in its event queue. That has surely happened once the first
     // resend has moved or the queue pair has been retired.
@@ -229,6 +266,18 @@
       rewinds_settled = 0;
       error_status = '0;
       error = "";
+      limit_floor = limit;
+      for (int qp = 0; qp < QPS; qp++) begin
+        held_back[qp] = 0;
+        maybe_held[qp] = 0;
+        work[qp] = WORK_NONE;
+      end
+      work_count = '{QPS, 0, 0, 0};
+      retires_open = 0;
+      held_until = -1;
+      settle_until = -1;
+      for (int i = 0; i < STATUS_HISTORY; i++)
+        cycle_index[i] = -1;
     endfunction
 
     function int inflight(int qp);
@@ -253,10 +302,17 @@
     function void write_limit_start(int value);
       if (stored_limit(value) > limit) begin
         limit = stored_limit(value);
-        for (int qp = 0; qp < QPS; qp++)
+        for (int qp = 0; qp < QPS; qp++) begin
           if (rewind_pending[qp] && rewind_limit[qp] < limit)
             rewind_limit[qp] = limit;
+          // an issue under the old limit may have left it without a re-arm
+          if (credits[qp] != 0)
+            maybe_held[qp] = 1;
+        end
       end
+      if (stored_limit(value) < limit_floor)
+        limit_floor = stored_limit(value);
+      refresh_all();
     endfunction
 
     // An entry keeps the allowance granted under the old limit, so after a
@@ -273,6 +329,8 @@
           granted_bound[qp] = bound < posted_open(qp) ? bound : posted_open(qp);
         end
       limit = lowered;
+      limit_floor = lowered;
+      refresh_all();
     endfunction
 
     function void lower_bound(int qp, int packets);
@@ -585,17 +643,22 @@
     // after the retire. Each is either applied before it or dropped.
     function void retire_write(int qp, int late);
       retire_pending[qp] = 1;
+      retires_open++;
+      refresh(qp);
       doorbells_dropped_free += late;
     endfunction
 
     // No request of the queue pair may move after this until the host has
     // set up a new image and posted a doorbell for it.
     function void retire_done(int qp);
+      if (retire_pending[qp])
+        retires_open--;
       retire_pending[qp] = 0;
       retired[qp] = 1;
       credits[qp] = 0;
       retired_static[qp] = context_static[qp];
       granted_bound[qp] = 0;
+      unhold(qp);
       if (!resident[qp])
         return;
       resident[qp] = 0;
@@ -686,6 +749,99 @@
       return credits[qp] == 0 && inflight(qp) == 0 && !rewind_pending[qp];
     endfunction
 
+    // packets that a rewind took back and that have not been sent again
+    function bit resend_open(int qp);
+      return psn_distance(high_psn[qp], next_psn[qp]) != 0 && psn_distance(high_psn[qp], next_psn[qp]) < (1 << 23);
+    endfunction
+
+    function work_e work_of(int qp);
+      if (retire_pending[qp])
+        return credits[qp] != 0 || fetching[qp] || rewind_pending[qp] ? WORK_UNSURE : WORK_NONE;
+      if (fetching[qp] || rewind_pending[qp] || resend_open(qp))
+        return WORK_BUSY;
+      if (credits[qp] == 0)
+        return WORK_NONE;
+      if (held_back[qp])
+        return WORK_HELD;
+      if (!maybe_held[qp] && inflight(qp) < limit_floor)
+        return WORK_BUSY;
+      return WORK_UNSURE;
+    endfunction
+
+    // Credits with in flight at the highest limit in force and at any
+    // allowance kept from before a lowering have no entry and no room.
+    function void refresh(int qp);
+      work_e now;
+      if (credits[qp] != 0 && !fetching[qp] && !rewind_pending[qp] && !resend_open(qp) && !retire_pending[qp] &&
+          inflight(qp) >= limit && inflight(qp) >= granted_bound[qp])
+        held_back[qp] = 1;
+      now = work_of(qp);
+      if (now == WORK_UNSURE)
+        maybe_held[qp] = 1;
+      work_count[work[qp]]--;
+      work[qp] = now;
+      work_count[now]++;
+    endfunction
+
+    function void refresh_all();
+      for (int qp = 0; qp < QPS; qp++)
+        refresh(qp);
+    endfunction
+
+    // an ACK, a rewind or an accepted doorbell inserts or re-arms a queue pair with room
+    function void unhold(int qp);
+      held_back[qp] = 0;
+      maybe_held[qp] = 0;
+    endfunction
+
+    // An input beat that moves at edge c is held from cycle c + 1, surely up
+    // to c + held and at most up to c + SETTLE_CYCLES unless the ports show
+    // its work by then.
+    function void beat_moved(int c, int held);
+      if (c + held > held_until)
+        held_until = c + held;
+      if (c + SETTLE_CYCLES > settle_until)
+        settle_until = c + SETTLE_CYCLES;
+    endfunction
+
+    // a beat that waits at an input port shows work backed up inside
+    function void port_stalled(int c);
+      if (c + SETTLE_CYCLES > settle_until)
+        settle_until = c + SETTLE_CYCLES;
+    endfunction
+
+    // Cycle c as the ports show it before the beats of edge c are taken.
+    // Busy: covered work surely held. Unsure: covered work may be held.
+    // Lists: a window entry, re-armed queue pair or resend count may be held.
+    function void status_cycle(int c, bit output_held);
+      int slot;
+      slot = c % STATUS_HISTORY;
+      cycle_index[slot] = c;
+      cycle_busy[slot] = output_held || c <= held_until || work_count[WORK_BUSY] != 0;
+      cycle_unsure[slot] = c <= settle_until || work_count[WORK_UNSURE] != 0 || retires_open != 0 || doorbells_dropped_free != 0;
+      cycle_lists[slot] = cycle_unsure[slot] || work_count[WORK_BUSY] != 0;
+    endfunction
+
+    function bit cycle_known(int c);
+      return c >= 0 && cycle_index[c % STATUS_HISTORY] == c;
+    endfunction
+
+    // STATUS[2] of a read captured at one of the edges first to last: 0 or 1
+    // where the model is sure for every one of them, otherwise -1
+    function int quiescent_expected(int first, int last);
+      bit zero;
+      bit one;
+      zero = 1;
+      one = 1;
+      for (int e = first; e <= last; e++) begin
+        if (!cycle_known(e - 1) || !cycle_known(e - 2))
+          return -1;
+        zero &= cycle_busy[(e - 1) % STATUS_HISTORY];
+        one &= !cycle_busy[(e - 1) % STATUS_HISTORY] && !cycle_unsure[(e - 1) % STATUS_HISTORY] && !cycle_lists[(e - 2) % STATUS_HISTORY];
+      end
+      return zero ? 0 : one ? 1 : -1;
+    endfunction
+
   endclass
 
 endpackage
