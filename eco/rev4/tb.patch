diff --git a/tb/txsched_tb.sv b/tb/txsched_tb.sv
--- a/tb/txsched_tb.sv
+++ b/tb/txsched_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_WRITEBACKS_SENT = 12'h054;
   localparam logic [11:0] REG_RESENDS_SENT = 12'h058;
   localparam logic [11:0] REG_REWINDS = 12'h05c;
-  localparam logic [31:0] ID_VALUE = 32'h5458_5303;
+  localparam logic [31:0] ID_VALUE = REVISION_ID;
 
   // event flavours of the receive engine
   localparam int FLAVOR_ACK = 0;
@@ -146,6 +146,7 @@
     $display("static fields checked: %0d descriptors (%0d retransmits), %0d of lines filled again (%0d retransmits), %0d of changed images (%0d retransmits)",
              model.static_checked, model.static_retransmits, model.static_refetched, model.static_refetched_retransmits,
              model.static_new_image, model.static_new_image_retransmits);
+    $display("drop counters and ERROR_STATUS checked at %0d reads", drop_reads);
     $display("STATUS[2] checked at %0d reads: %0d expected 0, %0d expected 1, %0d in a window that allows either; %0d isolated with the capture edge known%s",
              status_reads, status_zero, status_one, status_reads - status_zero - status_one, status_exact,
              capture_late_ok && capture_early_ok ? "" : capture_late_ok ? ", sweeps agree with the calibrated capture edge" :
@@ -292,10 +293,14 @@
   int reset_edges;
   int release_edges;
   bit core_in_reset;
+  bit short_reset;
   bit checks_enabled;
   int class_count[8];
   int ready_high_cycles;
 
+  // drop counter and ERROR_STATUS reads judged
+  int drop_reads;
+
   // class of one queue pair's descriptors
   int class_watch_qp;
   int class_watch_class;
@@ -312,6 +317,11 @@
   int probe_descriptor;
   int probe_descriptors;
 
+  // edges of the doorbell and event beats while a directed case watches
+  bit beat_watch;
+  int doorbell_moves[$];
+  int event_moves[$];
+
   // descriptor slots lost and fills moved while a directed case watches
   bit slot_watch;
   int lost_slots[$];
@@ -533,6 +543,25 @@
           schedule_event(silent_qps[i], FLAVOR_TIMEOUT, 0, 0);
   endtask
 
+  task automatic sinks_core_reset();
+    model.core_reset();
+    if (!keep_fills)
+      fill_queue.delete();
+    event_queue.delete();
+    foreach (qp_list[i]) begin
+      scheduled_events[qp_list[i]] = 0;
+      rewind_scheduled[qp_list[i]] = 0;
+      since_ack[qp_list[i]] = 0;
+      drop_awaited[qp_list[i]] = 0;
+    end
+    drops_awaited = 0;
+    drops_seen = 0;
+    if (!reset_sources_hold) begin
+      fill_valid <= 0;
+      ack_valid <= 0;
+    end
+  endtask
+
   // core link engine: judge the rising edge just past, then drive the next one
   task automatic core_step();
     bit doorbell_moved;
@@ -566,6 +595,11 @@
       fall_edges++;
     else
       fall_edges = 0;
+    // after a pulse seen at one edge the readies fall once the port is high again
+    if (!edge_in_reset && reset_edges == 1)
+      short_reset = 1;
+    else if (release_edges > 3)
+      short_reset = 0;
 
     // STATUS[2]: the cycle that ends at this edge, before its beats are taken
     model.status_cycle(cycle, s_descriptor_valid || s_fetch_valid);
@@ -588,13 +622,17 @@
     if (descriptor_moved)
       traffic_add(3, 256'(s_descriptor_data));
     descriptor_edge[cycle % STATUS_HISTORY] = descriptor_moved;
+    if (beat_watch && doorbell_moved)
+      doorbell_moves.push_back(cycle);
+    if (beat_watch && ack_moved)
+      event_moves.push_back(cycle);
     if (fetch_moved)
       traffic_add(4, 256'(s_fetch_data));
 
     // The synchronized reset asserts two or three edges after the port falls
     // and takes the readies with it, so they may still be high at the first
     // three edges that see the port low. The valids fall one edge later.
-    if (checks_enabled && ((edge_in_reset && reset_edges >= 4) || (!edge_in_reset && release_edges <= SWEEP_CYCLES))) begin
+    if (checks_enabled && ((edge_in_reset && reset_edges >= 4) || (!edge_in_reset && release_edges <= SWEEP_CYCLES && !short_reset))) begin
       if (s_doorbell_ready || s_fill_ready || s_ack_ready)
         fail($sformatf("ready high %s (doorbell %0d fill %0d ack %0d)",
                        edge_in_reset ? $sformatf("%0d edges into a core reset", reset_edges) : $sformatf("%0d cycles after core reset", release_edges),
@@ -610,7 +648,7 @@
                      reset_edges, s_doorbell_ready, s_fill_ready, s_ack_ready));
 
     // intake closed until the start bit, fills drained meanwhile
-    if (checks_enabled && start_pending && !(edge_in_reset && reset_edges <= 3) && (s_doorbell_ready || s_ack_ready))
+    if (checks_enabled && start_pending && !(edge_in_reset && reset_edges <= 3) && !short_reset && (s_doorbell_ready || s_ack_ready))
       fail($sformatf("ready high before CONTROL[1] was written (doorbell %0d ack %0d)", s_doorbell_ready, s_ack_ready));
     if (fill_valid && !s_fill_ready)
       fill_stall++;
@@ -785,24 +823,8 @@
 
     // Core reset takes the model and the sinks with it. Input beats taken in
     // the first three edges are lost, output beats up to the fourth are real.
-    if (edge_in_reset && reset_edges == 4 && checks_enabled) begin
-      model.core_reset();
-      if (!keep_fills)
-        fill_queue.delete();
-      event_queue.delete();
-      foreach (qp_list[i]) begin
-        scheduled_events[qp_list[i]] = 0;
-        rewind_scheduled[qp_list[i]] = 0;
-        since_ack[qp_list[i]] = 0;
-        drop_awaited[qp_list[i]] = 0;
-      end
-      drops_awaited = 0;
-      drops_seen = 0;
-      if (!reset_sources_hold) begin
-        fill_valid <= 0;
-        ack_valid <= 0;
-      end
-    end
+    if (edge_in_reset && reset_edges == 4 && checks_enabled)
+      sinks_core_reset();
     if (!edge_in_reset)
       reset_edges = 0;
 
@@ -1024,11 +1046,40 @@
     end
   endtask
 
+  // Drop counters and ERROR_STATUS against the model at every read, and a
+  // write of 1 to an error bit.
+  task automatic drops_judge(ahb_request_t request, logic [31:0] data);
+    int first;
+    int last;
+    if (!checks_enabled || finished || !ahb_accept_edge.exists(request.id))
+      return;
+    if (request.write) begin
+      if (request.addr == REG_ERROR_STATUS)
+        model.error_cleared(request.wdata[2:0]);
+      return;
+    end
+    last = ahb_capture(request.id);
+    first = last - 1;
+    if (last < 0) begin
+      first = ahb_accept_edge[request.id] + 1;
+      last = ahb_complete_edge[request.id];
+    end
+    drop_reads++;
+    if (request.addr == REG_ERROR_STATUS) begin
+      if (!model.error_read(data[2:0], first, last))
+        fail(model.error);
+    end else if (!model.counter_read(request.addr == REG_DOORBELLS_DROPPED ? DROP_DOORBELL : DROP_EVENT, int'(data), first, last)) begin
+      fail(model.error);
+    end
+  endtask
+
   task automatic ahb_complete(ahb_request_t request, logic [31:0] data, bit error, bit aborted);
     ahb_complete_edge[request.id] = fabric_edge_core;
     ahb_last_complete = fabric_cycle;
     if (!request.write && request.addr == REG_STATUS && !error && !aborted)
       status_judge(request, data);
+    if (request.addr inside {REG_DOORBELLS_DROPPED, REG_EVENTS_DROPPED, REG_ERROR_STATUS} && !error && !aborted)
+      drops_judge(request, data);
     ahb_result_data[request.id] = data;
     ahb_result_error[request.id] = error;
     ahb_result_aborted[request.id] = aborted;
@@ -1349,6 +1400,7 @@
       fail($sformatf("%s: %s", where, model.error));
     reg_expect(REG_FILLS_UNMATCHED, 32'(model.fills_unmatched), {where, ": FILLS_UNMATCHED"});
     reg_expect(REG_EVENTS_DROPPED, 32'(model.events_dropped), {where, ": EVENTS_DROPPED"});
+    model.drops_settled();
     reg_expect(REG_DESCRIPTORS_SENT, 32'(model.descriptors_sent), {where, ": DESCRIPTORS_SENT"});
     reg_expect(REG_FETCHES_SENT, 32'(model.fetches_sent), {where, ": FETCHES_SENT"});
     reg_expect(REG_WRITEBACKS_SENT, 32'(model.writebacks_sent), {where, ": WRITEBACKS_SENT"});
@@ -3851,6 +3903,18 @@
     stale_rate = 10;
   endtask
 
+  // both drop counters and ERROR_STATUS back to back, each judged as it completes
+  task automatic drops_monitor_read();
+    int ids[3];
+    ids[0] = ahb_post(0, REG_DOORBELLS_DROPPED, 32'h0, 3'd2);
+    ids[1] = ahb_post(0, REG_EVENTS_DROPPED, 32'h0, 3'd2);
+    ids[2] = ahb_post(0, REG_ERROR_STATUS, 32'h0, 3'd2);
+    drop_access_wait(ids[2]);
+    foreach (ids[i])
+      if (ahb_result_error[ids[i]])
+        fail("drop counter or ERROR_STATUS read got ERROR in traffic");
+  endtask
+
   task automatic counter_monitor(int length);
     int start;
     logic [31:0] previous;
@@ -3868,6 +3932,7 @@
         fail($sformatf("DESCRIPTORS_SENT read %0d in traffic, outside %0d..%0d", ahb_result_data[id], earlier,
                        model.descriptors_sent));
       gobackn_counters("in traffic");
+      drops_monitor_read();
       cycles(random_range(20, 200));
     end
   endtask
@@ -5914,6 +5979,960 @@
              capture_late_ok && capture_early_ok ? "either" : capture_late_ok ? "as calibrated" : "one before the calibrated", cycle - start);
   endtask
 
+  // Revision 4: each drop is counted once, two edges after it falls
+
+  // sources that the cases place, each beside its own kind of beat
+  localparam int SOURCE_ZERO = 0;
+  localparam int SOURCE_OVERFLOW = 1;
+  localparam int SOURCE_RESERVED = 2;
+  localparam int SOURCE_MISS = 3;
+  localparam int SOURCE_STALE = 4;
+  localparam int SOURCES = 5;
+  localparam int EDGE_NONE = 32'h7fff_ffff;
+
+  // Edges from a source's beat to its drop in an idle block. The
+  // specification gives 0 for the beats dropped at the pins, and the others
+  // are measured from the ports.
+  int source_offset[SOURCES];
+  int lag_shown;
+  int drop_zero_qp;
+  int drop_overflow_qp;
+  int drop_stale_qps[$];
+  int drop_fresh_index;
+
+  function automatic string source_name(int source);
+    case (source)
+      SOURCE_ZERO: return "a doorbell of count 0";
+      SOURCE_OVERFLOW: return "a credit overflow";
+      SOURCE_RESERVED: return "an event of the reserved kind";
+      SOURCE_MISS: return "an event missing at the lookup";
+      default: return "an event dropped by the bank pipe";
+    endcase
+  endfunction
+
+  function automatic int source_kind(int source);
+    return source >= SOURCE_RESERVED ? DROP_EVENT : DROP_DOORBELL;
+  endfunction
+
+  function automatic string sources_text(int sources[$]);
+    string text;
+    text = "";
+    foreach (sources[i])
+      if (i == 0)
+        text = source_name(sources[i]);
+      else
+        text = {text, ", ", source_name(sources[i])};
+    return text;
+  endfunction
+
+  function automatic int drops_of(int kind);
+    return kind == DROP_DOORBELL ? model.doorbells_dropped : model.events_dropped;
+  endfunction
+
+  function automatic logic [11:0] counter_of(int kind);
+    return kind == DROP_DOORBELL ? REG_DOORBELLS_DROPPED : REG_EVENTS_DROPPED;
+  endfunction
+
+  // a queue pair that the block holds nothing of, with no recent event
+  function automatic int fresh_qp();
+    int qp;
+    for (int tries = 0; tries < 500; tries++) begin
+      qp = spread_qp(drop_fresh_index);
+      drop_fresh_index = drop_fresh_index >= 3999 ? 3500 : drop_fresh_index + 1;
+      if (!qp_touched[qp] && !model.resident[qp] && !model.fetching[qp] && !event_recent(qp))
+        return qp;
+    end
+    return -1;
+  endfunction
+
+  // a resident idle queue pair with no recent event, or -1
+  function automatic int stale_qp();
+    foreach (drop_stale_qps[i]) begin
+      int qp;
+      qp = drop_stale_qps[i];
+      if (model.resident[qp] && model.quiet(qp) && scheduled_events[qp] == 0 && !event_recent(qp))
+        return qp;
+    end
+    return -1;
+  endfunction
+
+  task automatic source_beat(int source);
+    case (source)
+      SOURCE_ZERO: post(drop_zero_qp, 0);
+      SOURCE_OVERFLOW: post(drop_overflow_qp, 1);
+      SOURCE_RESERVED: schedule_raw_drop(make_event(fresh_qp(), 3, random_word()), 0);
+      SOURCE_MISS: schedule_raw_drop(make_event(fresh_qp(), 0, random_word()), 0);
+      default: begin
+        int qp;
+        qp = stale_qp();
+        if (qp < 0)
+          fail("bench: no resident idle queue pair left for an ACK that is not outstanding");
+        else
+          schedule_raw_drop(make_event(qp, 0, (model.oldest_psn[qp] - random_range(1, 300)) & PSN_MASK), 0);
+      end
+    endcase
+  endtask
+
+  // Register accesses of these cases. They wait on the fabric clock, which
+  // costs the simulation nothing while no case runs.
+  task automatic drop_access_wait(int id);
+    while (ahb_completed <= id)
+      @(posedge clk_fabric);
+  endtask
+
+  task automatic drop_reg_read(logic [11:0] addr, output logic [31:0] value);
+    int id;
+    id = ahb_post(0, addr, 32'h0, 3'd2);
+    drop_access_wait(id);
+    value = ahb_result_data[id];
+    if (ahb_result_error[id])
+      fail($sformatf("AHB read %03h got ERROR", addr));
+  endtask
+
+  task automatic drop_reg_write(logic [11:0] addr, logic [31:0] value);
+    int id;
+    id = ahb_post(1, addr, value, 3'd2);
+    drop_access_wait(id);
+    if (ahb_result_error[id])
+      fail($sformatf("AHB write %03h = %h got ERROR", addr, value));
+  endtask
+
+  task automatic drop_retire_write(int qp, int late);
+    retire_open = 1;
+    retire_write_id = ahb_issued;
+    model.retire_write(qp, late);
+    drop_reg_write(REG_RETIRE, 32'(qp));
+  endtask
+
+  // the retire has been applied once STATUS[1] reads 0
+  task automatic drop_retire_wait(int qp, string where);
+    logic [31:0] value;
+    int start;
+    start = cycle;
+    do
+      drop_reg_read(REG_STATUS, value);
+    while (value[1] && cycle - start < 2000);
+    if (value[1])
+      fail($sformatf("%s: STATUS[1] still 1 %0d cycles after the RETIRE write for qp %0d", where, cycle - start, qp));
+    else if (model.fetching[qp])
+      fail($sformatf("%s: STATUS[1] read 0 while the fetch of qp %0d had not been filled", where, qp));
+    model.retire_done(qp);
+    retire_open = 0;
+  endtask
+
+  // After a core reset: the sweep ends, fills drain unmatched, then the start bit
+  task automatic drop_core_start(string where);
+    logic [31:0] value;
+    int start;
+    int id;
+    start = cycle;
+    do begin
+      id = ahb_post(0, REG_STATUS, 32'h0, 3'd2);
+      drop_access_wait(id);
+    end while ((ahb_result_error[id] || !ahb_result_data[id][0]) && cycle - start < 1000);
+    if (ahb_result_error[id] || !ahb_result_data[id][0])
+      fail($sformatf("%s: core never reported ready after reset", where));
+    draining_fills = 1;
+    drop_reg_read(REG_CONTROL, value);
+    if (value != 0)
+      fail($sformatf("%s: CONTROL reads %h before the start bit", where, value));
+    start_pending = 0;
+    draining_fills = 0;
+    model.started = 1;
+    drop_reg_write(REG_CONTROL, 32'h2);
+    model.write_control(32'h2);
+    pause_check_from = -1;
+  endtask
+
+  // resident idle queue pairs for ACKs that are not outstanding, one for
+  // doorbells of count 0, and one whose credits and packets in flight are
+  // 65,535, so that every doorbell of count 1 overflows
+  task automatic drop_setup(int stale);
+    drop_stale_qps.delete();
+    for (int i = 0; i < stale; i++) begin
+      int qp;
+      qp = spread_qp(3400 + i);
+      new_qp(qp);
+      directed[qp] = 1;
+      drop_stale_qps.push_back(qp);
+      post(qp, 1);
+    end
+    drop_zero_qp = spread_qp(3450);
+    new_qp(drop_zero_qp);
+    directed[drop_zero_qp] = 1;
+    drop_overflow_qp = spread_qp(3451);
+    new_qp(drop_overflow_qp);
+    directed[drop_overflow_qp] = 1;
+    hold_acks[drop_overflow_qp] = 1;
+    post(drop_overflow_qp, CREDIT_MAX);
+    drain(6000, "case drop_setup");
+    if (model.posted_open(drop_overflow_qp) != CREDIT_MAX || !model.resident[drop_overflow_qp])
+      fail($sformatf("case drop_setup: qp %0d holds %0d credits and packets in flight, expected %0d", drop_overflow_qp,
+                     model.posted_open(drop_overflow_qp), CREDIT_MAX));
+  endtask
+
+  // Beats of the sources whose drops all fall at edge d, each sent at d
+  // less its source's offset. Each beat must move at its planned edge.
+  task automatic place_drops(int sources[$], int d, string where);
+    int at[$];
+    int doorbell_at[$];
+    int event_at[$];
+    int last;
+    foreach (sources[i])
+      at.push_back(d - source_offset[sources[i]]);
+    last = -1000;
+    doorbell_moves.delete();
+    event_moves.delete();
+    beat_watch = 1;
+    for (int placed = 0; placed < sources.size(); placed++) begin
+      int next;
+      next = -1;
+      foreach (at[i])
+        if (at[i] != EDGE_NONE && (next < 0 || at[i] < at[next]))
+          next = i;
+      if (at[next] < core_edge_now() + 1)
+        fail($sformatf("%s: beat of %s planned for edge %0d, past at %0d", where, source_name(sources[next]), at[next], core_edge_now()));
+      while (core_edge_now() < at[next] - 1)
+        @(posedge clk_core);
+      source_beat(sources[next]);
+      if (source_kind(sources[next]) == DROP_DOORBELL)
+        doorbell_at.push_back(at[next]);
+      else
+        event_at.push_back(at[next]);
+      last = at[next] > last ? at[next] : last;
+      at[next] = EDGE_NONE;
+    end
+    while (core_edge_now() <= last)
+      @(posedge clk_core);
+    beat_watch = 0;
+    if (doorbell_moves != doorbell_at || event_moves != event_at)
+      fail($sformatf("%s: beats of %s for edge %0d moved at edges%s /%s, planned%s /%s", where, sources_text(sources), d,
+                     cycle_list(doorbell_moves), cycle_list(event_moves), cycle_list(doorbell_at), cycle_list(event_at)));
+  endtask
+
+  // One isolated read, captured lead edges after edge d, at which the drops
+  // of the sources fall. Twelve fabric cycles span 25 core cycles, so the
+  // read keeps its phase when it waits for them.
+  task automatic read_beside_drops(logic [11:0] addr, int lead, int sources[$], output int id, output int d, input string where);
+    int accept;
+    int fabric_edges;
+    int earliest;
+    earliest = 0;
+    foreach (sources[i])
+      if (source_offset[sources[i]] > earliest)
+        earliest = source_offset[sources[i]];
+    ahb_quiet();
+    ahb_align(sweep_phase);
+    for (fabric_edges = 0; ; fabric_edges += 12) begin
+      accept = core_edge_now() + int'($floor(($realtime + real'(fabric_edges + 1) * FABRIC_PERIOD - core_edge_time) / core_period));
+      d = accept + capture_offset[sweep_phase] - lead;
+      if (d - earliest >= core_edge_now() + 2)
+        break;
+    end
+    fork
+      begin
+        repeat (fabric_edges)
+          @(posedge clk_fabric);
+        id = ahb_post(0, addr, 32'h0, 3'd2);
+      end
+      place_drops(sources, d, where);
+    join
+    drop_access_wait(id);
+    if (ahb_result_error[id])
+      fail($sformatf("%s: read of %03h got ERROR", where, addr));
+    else if (ahb_capture(id) != accept + capture_offset[sweep_phase])
+      fail($sformatf("%s: read address phase taken at core edge %0d, planned %0d", where, ahb_accept_edge[id], accept));
+  endtask
+
+  // A read beside placed drops: count more than before at the calibrated
+  // capture edge (late) or at the edge before it (early), as every read of
+  // the run must agree on one of the two. The error bit reads 1 or 0.
+  task automatic drops_judge_exact(int id, int kind, bit error_bit, int lead, int base, int count, string where);
+    int value;
+    int late;
+    int early;
+    string shown;
+    if (error_bit) begin
+      value = ahb_result_data[id][2 * kind];
+      late = lead >= DROP_LAG && count != 0;
+      early = lead - 1 >= DROP_LAG && count != 0;
+      shown = $sformatf("ERROR_STATUS[%0d] reads %0d", 2 * kind, value);
+    end else begin
+      value = int'(ahb_result_data[id]) - base;
+      late = lead >= DROP_LAG ? count : 0;
+      early = lead - 1 >= DROP_LAG ? count : 0;
+      if (kind != DROP_DOORBELL)
+        shown = $sformatf("EVENTS_DROPPED reads %0d more than before", value);
+      else
+        shown = $sformatf("DOORBELLS_DROPPED reads %0d more than before", value);
+    end
+    capture_judge(value == late, value == early,
+                  $sformatf("%s: %s at edge %0d or %0d after %0d drops in one cycle, expected %0d from edge %0d on and 0 before",
+                            where, shown, lead - 1, lead, count, error_bit ? 1 : count, DROP_LAG));
+  endtask
+
+  task automatic error_bit_clear(int kind);
+    drop_reg_write(REG_ERROR_STATUS, 32'h1 << (2 * kind));
+    model.error_status[2 * kind] = 0;
+  endtask
+
+  // A read of the counter in every edge from one before the drop of a
+  // source at the pins to the second after its lag, and of the error bit
+  // around the lag, each beside a drop of its own.
+  task automatic drop_lag_sweep(int source, string where);
+    int kind;
+    int start;
+    start = cycle;
+    kind = source_kind(source);
+    lag_shown = EDGE_NONE;
+    for (int error_bit = 0; error_bit < 2; error_bit++)
+      for (int lead = error_bit ? DROP_LAG - 1 : -1; lead <= DROP_LAG + (error_bit ? 1 : 2); lead++) begin
+        int id;
+        int d;
+        int base;
+        cycles(8);
+        if (error_bit)
+          error_bit_clear(kind);
+        base = drops_of(kind);
+        read_beside_drops(error_bit ? REG_ERROR_STATUS : counter_of(kind), lead, '{source}, id, d, where);
+        drops_judge_exact(id, kind, error_bit, lead, base, 1, where);
+        if (!error_bit && int'(ahb_result_data[id]) != base && lead < lag_shown)
+          lag_shown = lead;
+      end
+    if (lag_shown == EDGE_NONE)
+      fail($sformatf("%s: no read shows the drop", where));
+    $display("%s: %s shown first by the read placed at edge %0d after it, captured at edge %0d%s, %0d core cycles", where,
+             source_name(source), lag_shown, capture_late_ok ? lag_shown : lag_shown - 1, capture_either(), cycle - start);
+  endtask
+
+  // STATUS[2] reads 0 at edge 2 alone after an event of the reserved kind
+  // (Interface specification, section Revision 3), which settles the capture
+  // edge of every placed read of the run.
+  task automatic capture_pin(string where);
+    for (int lead = 1; lead <= 3; lead++) begin
+      int id;
+      int d;
+      cycles(8);
+      read_beside_drops(REG_STATUS, lead, '{SOURCE_RESERVED}, id, d, where);
+      capture_judge(ahb_result_data[id][2] == (lead != 2), ahb_result_data[id][2] == (lead - 1 != 2),
+                    $sformatf("%s: STATUS[2] reads %0d at edge %0d or %0d after an event of the reserved kind, expected 0 at edge 2 alone",
+                              where, ahb_result_data[id][2], lead - 1, lead));
+    end
+  endtask
+
+  function automatic string capture_either();
+    if (capture_late_ok && capture_early_ok)
+      return " or the one before";
+    return "";
+  endfunction
+
+  // one read beside a source's beat at edge lead after it: 0 or 1 more
+  task automatic offset_probe(int source, int lead, output bit shown, input string where);
+    int id;
+    int d;
+    int base;
+    cycles(8);
+    base = drops_of(source_kind(source));
+    read_beside_drops(counter_of(source_kind(source)), lead, '{source}, id, d, where);
+    if (int'(ahb_result_data[id]) - base > 1)
+      fail($sformatf("%s: %0d drops counted for %s", where, int'(ahb_result_data[id]) - base, source_name(source)));
+    shown = int'(ahb_result_data[id]) != base;
+  endtask
+
+  // The edge of a drop that falls after its beat, found from reads on either
+  // side of it, as the offset from the beat to a drop at the pins.
+  task automatic drop_offset(int source, string where);
+    int low;
+    int high;
+    bit shown;
+    int start;
+    start = cycle;
+    source_offset[source] = 0;
+    low = lag_shown;
+    high = lag_shown + 16;
+    offset_probe(source, low, shown, where);
+    if (shown)
+      fail($sformatf("%s: %s shows as early as a drop at its beat", where, source_name(source)));
+    offset_probe(source, high, shown, where);
+    if (!shown) begin
+      fail($sformatf("%s: %s in an idle block is not counted in a read %0d edges after its beat", where, source_name(source), high));
+      return;
+    end
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      offset_probe(source, middle, shown, where);
+      if (shown)
+        high = middle;
+      else
+        low = middle;
+    end
+    source_offset[source] = high - lag_shown;
+    $display("%s: %s falls %0d edges after its beat, %0d core cycles", where, source_name(source), source_offset[source], cycle - start);
+  endtask
+
+  // Every combination of the sources of one kind with all drops in one
+  // cycle: reads at the edges around the lag show the whole number added
+  // at one edge, and the error bit is set for every number. Once the sweeps
+  // have settled the capture edge, two reads span that edge.
+  task automatic drop_combinations(int sources[$], string where);
+    int kind;
+    int start;
+    start = cycle;
+    kind = source_kind(sources[0]);
+    for (int mask = 1; mask < (1 << sources.size()); mask++) begin
+      int chosen[$];
+      string name;
+      foreach (sources[i])
+        if (mask[i])
+          chosen.push_back(sources[i]);
+      name = $sformatf("%s, %s", where, sources_text(chosen));
+      for (int lead = DROP_LAG - (capture_late_ok ? 1 : 0); lead <= DROP_LAG + (capture_early_ok ? 1 : 0); lead++) begin
+        int id;
+        int d;
+        int base;
+        cycles(8);
+        base = drops_of(kind);
+        read_beside_drops(counter_of(kind), lead, chosen, id, d, name);
+        drops_judge_exact(id, kind, 0, lead, base, chosen.size(), name);
+      end
+      begin
+        int id;
+        int d;
+        cycles(8);
+        error_bit_clear(kind);
+        read_beside_drops(REG_ERROR_STATUS, DROP_LAG + 2, chosen, id, d, name);
+        if (!ahb_result_data[id][2 * kind])
+          fail($sformatf("%s: ERROR_STATUS[%0d] reads 0 after %0d drops in one cycle", name, 2 * kind, chosen.size()));
+      end
+    end
+    $display("%s: %0d combinations, %0d core cycles", where, (1 << sources.size()) - 1, cycle - start);
+  endtask
+
+  // A read of both counters and ERROR_STATUS against the model, once no drop can be pending
+  task automatic drop_counts_expect(int doorbells, int events, string where);
+    logic [31:0] value;
+    drop_reg_read(REG_DOORBELLS_DROPPED, value);
+    if (value != 32'(doorbells))
+      fail($sformatf("%s: DOORBELLS_DROPPED reads %0d, expected %0d%s", where, value, doorbells,
+                     int'(value) < doorbells ? $sformatf(", %0d lost", doorbells - int'(value)) : ""));
+    drop_reg_read(REG_EVENTS_DROPPED, value);
+    if (value != 32'(events))
+      fail($sformatf("%s: EVENTS_DROPPED reads %0d, expected %0d%s", where, value, events,
+                     int'(value) < events ? $sformatf(", %0d lost", events - int'(value)) : ""));
+    drop_reg_read(REG_ERROR_STATUS, value);
+    if (value[0] != (doorbells != 0) || value[2] != (events != 0))
+      fail($sformatf("%s: ERROR_STATUS reads %h with %0d doorbells and %0d events dropped since the reset", where, value, doorbells, events));
+  endtask
+
+  // The core reset port low from just after a rising edge for a number of
+  // edges, k being the first edge that sees it low, and the edge at which
+  // the readies fall, which is where the synchronized reset asserts.
+  int reset_fall;
+
+  task automatic reset_pulse(int edges, output int k, output int fall);
+    fork
+      begin
+        @(posedge clk_core);
+        #0.2;
+        rst_core_n = 0;
+        k = core_edge_now() + 1;
+        repeat (edges)
+          @(posedge clk_core);
+        #0.2;
+        rst_core_n = 1;
+      end
+      begin
+        fall = -1;
+        @(posedge clk_core);
+        for (int waited = 0; waited < 8 && fall < 0; waited++) begin
+          @(posedge clk_core);
+          #0.1;
+          if (!doorbell_ready && !fill_ready && !ack_ready)
+            fall = core_edge_now();
+        end
+      end
+    join
+  endtask
+
+  // reads of the counters and ERROR_STATUS back to back from the reset on,
+  // until each completes without ERROR
+  task automatic first_reads(string where);
+    logic [11:0] names[3];
+    int first_ok;
+    names = '{REG_DOORBELLS_DROPPED, REG_EVENTS_DROPPED, REG_ERROR_STATUS};
+    first_ok = -1;
+    for (int tries = 0; tries < 400 && first_ok < 0; tries++) begin
+      int ids[3];
+      bit all_ok;
+      all_ok = 1;
+      foreach (names[i])
+        ids[i] = ahb_post(0, names[i], 32'h0, 3'd2);
+      drop_access_wait(ids[2]);
+      foreach (ids[i])
+        if (!ahb_result_error[ids[i]]) begin
+          if (ahb_result_data[ids[i]] != 0)
+            fail($sformatf("%s: the first read of %03h allowed after the reset returns %h", where, names[i], ahb_result_data[ids[i]]));
+        end else begin
+          all_ok = 0;
+        end
+      if (all_ok)
+        first_ok = ahb_complete_edge[ids[0]];
+    end
+    if (first_ok < 0)
+      fail($sformatf("%s: no read completed after the reset", where));
+  endtask
+
+  // A doorbell of count 0 and an event of the reserved kind wait at the
+  // ports while the core starts, and move at the first edge that takes them.
+  task automatic first_cycle_drops(string where);
+    int start;
+    post(drop_zero_qp, 0);
+    schedule_raw_drop(make_event(fresh_qp(), 3, 0), 0);
+    doorbell_moves.delete();
+    event_moves.delete();
+    beat_watch = 1;
+    start = cycle;
+    drop_core_start(where);
+    while ((doorbell_moves.size() == 0 || event_moves.size() == 0) && cycle - start < 2000)
+      cycles(1);
+    beat_watch = 0;
+    if (doorbell_moves.size() != 1 || event_moves.size() != 1 || doorbell_moves[0] != event_moves[0])
+      fail($sformatf("%s: the waiting beats moved at edges%s and%s, expected both at the first edge after the start bit", where,
+                     cycle_list(doorbell_moves), cycle_list(event_moves)));
+    cycles(8);
+    drop_counts_expect(1, 1, $sformatf("%s, drops at edge %0d, the first that takes a beat", where, doorbell_moves.size() != 0 ? doorbell_moves[0] : -1));
+  endtask
+
+  // Carries from bits 1 and 0 into bit 2 and on, with the counters at 1
+  // after a core reset: 15 plus 2, then 30 plus 2 and plus 3.
+  task automatic drop_carries(string where);
+    int start;
+    start = cycle;
+    for (int i = 1; i < 15; i++)
+      place_drops('{SOURCE_ZERO, SOURCE_RESERVED}, core_edge_now() + 3, where);
+    cycles(8);
+    drop_counts_expect(15, 15, $sformatf("%s, 15 single drops", where));
+    place_drops('{SOURCE_ZERO, SOURCE_OVERFLOW, SOURCE_RESERVED, SOURCE_MISS}, core_edge_now() + 12, where);
+    cycles(8);
+    drop_counts_expect(17, 17, $sformatf("%s, two drops in one cycle on 15 (0x11 expected)", where));
+    for (int i = 0; i < 13; i++)
+      place_drops('{SOURCE_ZERO, SOURCE_RESERVED}, core_edge_now() + 3, where);
+    place_drops('{SOURCE_ZERO, SOURCE_OVERFLOW, SOURCE_RESERVED, SOURCE_MISS, SOURCE_STALE}, core_edge_now() + 12, where);
+    cycles(8);
+    drop_counts_expect(32, 33, $sformatf("%s, two doorbells and three events in one cycle on 30 (0x20 and 0x21 expected)", where));
+    $display("%s: carries to 0x11, 0x20 and 0x21, %0d core cycles", where, cycle - start);
+  endtask
+
+  // Two drops of each kind in the last cycle before a core reset takes
+  // effect, which is the cycle in which the readies fall. A pulse seen at
+  // one edge resets the core for one cycle only, so the number of drops of
+  // that cycle is still on its way when the reset ends. The counters must
+  // read 0 afterwards, and then count the drops of the first cycle that
+  // takes beats.
+  task automatic drop_reset_last_cycle(string where);
+    int d;
+    int k;
+    int planned;
+    int fall;
+    int start;
+    start = cycle;
+    ahb_quiet();
+    planned = core_edge_now() + 30;
+    d = planned + reset_fall;
+    fork
+      place_drops('{SOURCE_ZERO, SOURCE_OVERFLOW, SOURCE_RESERVED, SOURCE_MISS}, d, where);
+    join_none
+    while (core_edge_now() < planned - 2)
+      @(posedge clk_core);
+    reset_pulse(1, k, fall);
+    if (k != planned || fall - k != reset_fall)
+      fail($sformatf("%s: the reset port is seen low at edge %0d and the readies fall at edge %0d, planned %0d and %0d",
+                     where, k, fall, planned, planned + reset_fall));
+    cycles(8);
+    sinks_core_reset();
+    foreach (qp_list[i])
+      queued_count[qp_list[i]] = 0;
+    doorbell_queue.delete();
+    first_reads(where);
+    first_cycle_drops(where);
+    $display("%s: counters 0 after two drops of each kind at edge %0d, one before a core reset of one cycle, %0d core cycles",
+             where, d, cycle - start);
+  endtask
+
+  // Counters and ERROR_STATUS once STATUS[2] has read 1, as the host of
+  // Revision 3 reads them: every later read shows each drop of the work held
+  // up to that read, with no further wait.
+  task automatic counts_after_quiescent(int reads, string where);
+    logic [31:0] value;
+    int tries;
+    tries = 0;
+    do begin
+      drop_reg_read(REG_STATUS, value);
+      tries++;
+    end while (!value[2] && tries < reads);
+    if (!value[2]) begin
+      fail($sformatf("%s: STATUS[2] still 0 after %0d reads", where, reads));
+      return;
+    end
+    drop_counts_now(where);
+  endtask
+
+  task automatic drop_counts_now(string where);
+    logic [31:0] value;
+    drop_reg_read(REG_DOORBELLS_DROPPED, value);
+    if (value != 32'(model.doorbells_dropped) || model.doorbells_dropped_free != 0)
+      fail($sformatf("%s: DOORBELLS_DROPPED reads %0d, expected %0d%s", where, value, model.doorbells_dropped,
+                     int'(value) < model.doorbells_dropped ? $sformatf(", %0d lost", model.doorbells_dropped - int'(value)) : ""));
+    drop_reg_read(REG_EVENTS_DROPPED, value);
+    if (value != 32'(model.events_dropped))
+      fail($sformatf("%s: EVENTS_DROPPED reads %0d, expected %0d%s", where, value, model.events_dropped,
+                     int'(value) < model.events_dropped ? $sformatf(", %0d lost", model.events_dropped - int'(value)) : ""));
+    drop_reg_read(REG_ERROR_STATUS, value);
+    if (value[0] != model.error_status[0] || value[2] != model.error_status[2])
+      fail($sformatf("%s: ERROR_STATUS reads %h, expected bits 0 and 2 of %h", where, value, {29'h0, model.error_status}));
+  endtask
+
+  // A queue pair with doorbells of count 0 and 1 over its credits and ACKs
+  // that are not outstanding, retired as the host of Revision 3 retires it.
+  // Events for it after the retire are dropped at the lookup.
+  task automatic drop_retire_count(string where);
+    int qp;
+    int start;
+    logic [31:0] value;
+    start = cycle;
+    qp = free_qp(5);
+    new_qp(qp);
+    directed[qp] = 1;
+    post(qp, 40);
+    post(qp, 0);
+    wait_descriptors(qp, 10, 400);
+    schedule_raw_drop(make_event(qp, 1, (model.oldest_psn[qp] - 20) & PSN_MASK), 0);
+    post(qp, 0);
+    wait_doorbells_moved(qp, 200, where);
+    events_settled(qp);
+
+    // stop posting, let every packet be acknowledged, then wait for STATUS[2]
+    wait_quiet(qp, 3000, where);
+    counts_after_quiescent(40, {where, ", before the retire"});
+    drop_retire_write(qp, 0);
+    drop_retire_wait(qp, where);
+    schedule_raw_drop(make_event(qp, 0, 5), 0);
+    schedule_raw_drop(make_event(qp, 2, 0), 0);
+    events_settled(qp);
+    counts_after_quiescent(40, {where, ", after the retire and two events for it"});
+    $display("%s: qp %0d, %0d doorbells and %0d events dropped so far, %0d core cycles", where, qp, model.doorbells_dropped,
+             model.events_dropped, cycle - start);
+  endtask
+
+  // The link goes down with four queue pairs of one set holding packets in
+  // flight that are never acknowledged. A doorbell of another queue pair of
+  // the set is retried at the head of the intake, with two doorbells of the
+  // first of the four behind it. The host reads STATUS until its reads run
+  // out, retires the four, and reads STATUS again. The two doorbells are
+  // dropped by the retire as they reach the head.
+  task automatic drop_link_loss(string where);
+    int set;
+    int pinned[4];
+    int head;
+    int start;
+    logic [31:0] value;
+    start = cycle;
+    set = 9;
+    foreach (pinned[i])
+      pinned[i] = -1;
+    set_pinned(set, pinned, 1);
+    head = free_qp(set);
+    new_qp(head);
+    directed[head] = 1;
+    hold_acks[head] = 1;
+    post(head, 1);
+    post(pinned[0], 3);
+    post(pinned[0], 4);
+    post(drop_zero_qp, 0);
+    schedule_raw_drop(make_event(fresh_qp(), 3, 0), 0);
+    schedule_raw_drop(make_event(fresh_qp(), 0, 0), 0);
+    wait_doorbells_moved(pinned[0], 200, where);
+    cycles(40);
+
+    // link lost: STATUS[2] stays 0 while the head waits
+    for (int i = 0; i < 6; i++) begin
+      drop_reg_read(REG_STATUS, value);
+      if (value[2])
+        fail($sformatf("%s: STATUS[2] reads 1 while a doorbell of qp %0d waits for a victim in set %0d", where, head, set));
+    end
+    foreach (pinned[i]) begin
+      drop_retire_write(pinned[i], i == 0 ? 2 : 0);
+      if (i == 0)
+        model.late_doorbells_dropped(2);
+      drop_retire_wait(pinned[i], where);
+    end
+    counts_after_quiescent(60, {where, ", after the retires"});
+    if (qp_descriptors[head] != 1)
+      fail($sformatf("%s: qp %0d sent %0d of 1 packets once its set had a victim", where, head, qp_descriptors[head]));
+    hold_acks[head] = 0;
+    ack_all(head);
+    foreach (pinned[i])
+      hold_acks[pinned[i]] = 0;
+    drain(3000, where);
+    $display("%s: set %0d, %0d core cycles", where, set, cycle - start);
+  endtask
+
+  // The long stream. Every beat on the doorbell and event ports is dropped
+  // once, and one beat moves per cycle on each, so the drops of a kind come
+  // at one a cycle on average and at two or three a cycle where stored work
+  // meets the beats at the pins. Doorbells of count 0 fill every cycle that
+  // carries no other doorbell. Each round parks 16 doorbells behind the
+  // fetch of a queue pair, the first of 65,535 credits, so that the others
+  // overflow as the fill replays them one a cycle beside the doorbells of
+  // count 0. Two more wait in the intake, and are dropped either way, by
+  // the retire of the queue pair or as overflows. Events
+  // are chosen each cycle so that their drops meet in threes. The counters
+  // and ERROR_STATUS are read back to back throughout.
+  bit stream_on;
+  bit stream_monitor_on;
+  bit zero_feed;
+  int stream_planned[int];
+  int stream_reads;
+
+  task automatic zero_feeder();
+    while (stream_on) begin
+      @(posedge clk_core);
+      if (zero_feed && doorbell_queue.size() == 0)
+        post(drop_zero_qp, 0);
+    end
+  endtask
+
+  // Each cycle the event whose drop meets the most drops planned so far,
+  // short of three. Events held up behind the replays back up on the port,
+  // and once it moves again they drain one a cycle, so events of the
+  // reserved kind go beside them.
+  task automatic event_feeder();
+    int choices[3];
+    int stalled;
+    choices = '{SOURCE_STALE, SOURCE_MISS, SOURCE_RESERVED};
+    stalled = -1000;
+    while (stream_on) begin
+      @(posedge clk_core);
+      if (ack_valid && !s_ack_ready)
+        stalled = core_edge_now();
+      if (event_queue.size() == 0 && !(ack_valid && !s_ack_ready) && core_edge_now() - stalled < 12) begin
+        schedule_raw_drop(make_event(fresh_qp(), 3, random_word()), 0);
+      end else if (event_queue.size() == 0 && !(ack_valid && !s_ack_ready)) begin
+        int best;
+        int best_count;
+        int at;
+        best = -1;
+        best_count = -1;
+        at = core_edge_now() + 1;
+        foreach (choices[i]) begin
+          int count;
+          if (choices[i] == SOURCE_STALE && stale_qp() < 0)
+            continue;
+          count = stream_planned.exists(at + source_offset[choices[i]]) ? stream_planned[at + source_offset[choices[i]]] : 0;
+          if (count < MOST_DROPS_PER_EDGE && count > best_count) begin
+            best = choices[i];
+            best_count = count;
+          end
+        end
+        if (best >= 0) begin
+          source_beat(best);
+          stream_planned[at + source_offset[best]] = best_count + 1;
+        end
+        if (stream_planned.exists(at - 20))
+          stream_planned.delete(at - 20);
+      end
+    end
+  endtask
+
+  task automatic stream_monitor();
+    while (stream_monitor_on) begin
+      drops_monitor_read();
+      stream_reads += 3;
+    end
+  endtask
+
+  task automatic stream_round(int round, bit example, string where);
+    int qp;
+    int start;
+    int base;
+    int lead;
+    logic [31:0] value;
+    qp = free_qp(1 + round % 24);
+    new_qp(qp);
+    directed[qp] = 1;
+    hold_acks[qp] = 1;
+    fill_hold = 1;
+    for (int i = 0; i < (example ? 16 : 18); i++) begin
+      while (doorbell_queue.size() > 1)
+        @(posedge clk_core);
+      post(qp, i == 0 ? CREDIT_MAX : 1);
+      if (!example)
+        post(drop_zero_qp, 0);
+    end
+    wait_doorbells_moved(qp, 200, where);
+    start = cycle;
+    while (!model.fetching[qp] && cycle - start < 200)
+      cycles(1);
+    cycles(20);
+    if (example) begin
+      drop_reg_read(REG_DOORBELLS_DROPPED, value);
+      base = int'(value);
+    end
+
+    // The fill replays the parked doorbells beside the doorbells of count 0.
+    // The retire is written at a time that moves from round to round, so
+    // that in some rounds it reaches the lookup just after the replays and
+    // drops the 17th doorbell at the head beside the last overflows.
+    if (example) begin
+      fill_hold = 0;
+      for (int i = 0; i < 200; i++)
+        post(drop_zero_qp, 0);
+    end else begin
+      stream_monitor_on = 0;
+      ahb_quiet();
+      lead = round % 16 - 2;
+      fork
+        begin
+          cycles(lead > 0 ? lead : 0);
+          fill_hold = 0;
+        end
+        begin
+          cycles(lead < 0 ? -lead : 0);
+          drop_retire_write(qp, 0);
+        end
+      join
+      stream_monitor_on = 1;
+      fork
+        stream_monitor();
+      join_none
+    end
+    start = cycle;
+    while (!model.resident[qp] && cycle - start < 400)
+      cycles(1);
+    if (example) begin
+      start = cycle;
+      while ((doorbell_queue.size() != 0 || doorbell_valid) && cycle - start < 600)
+        cycles(1);
+      cycles(20);
+      drop_reg_read(REG_DOORBELLS_DROPPED, value);
+      if (int'(value) != base + 215)
+        fail($sformatf("%s, the example of Revision 4: 15 parked doorbells that overflow as a fill replays them, beside 200 doorbells of count 0, read as %0d of 215 drops, %0d lost",
+                       where, int'(value) - base, base + 215 - int'(value)));
+      else
+        $display("%s, the example of Revision 4: 215 of 215 drops counted", where);
+    end
+    drop_retire_wait(qp, where);
+    if (verbose)
+      $display("%s: round %0d, qp %0d, %0d core cycles", where, round, qp, cycle - start);
+  endtask
+
+  task automatic drop_stream(int length, string where);
+    int start;
+    int doorbells_start;
+    int events_start;
+    int rounds;
+    start = cycle;
+    doorbells_start = model.doorbells_dropped;
+    events_start = model.events_dropped;
+    doorbell_gap = 0;
+    event_gap = 0;
+    fill_delay_min = 2;
+    fill_delay_max = 2;
+    stream_reads = 0;
+    stream_planned.delete();
+    stream_on = 1;
+    stream_monitor_on = 0;
+    zero_feed = 0;
+    fork
+      zero_feeder();
+    join_none
+    stream_round(0, 1, where);
+    stream_monitor_on = 1;
+    fork
+      event_feeder();
+      stream_monitor();
+    join_none
+    zero_feed = 1;
+    rounds = 1;
+    while (cycle - start < length) begin
+      stream_round(rounds, 0, where);
+      rounds++;
+    end
+
+    // every drop of the stream counted once the ports are idle
+    stream_monitor_on = 0;
+    ahb_quiet();
+    stream_on = 0;
+    zero_feed = 0;
+    while (doorbell_queue.size() != 0 || doorbell_valid || event_queue.size() != 0 || ack_valid)
+      @(posedge clk_core);
+    cycles(40);
+    $display("%s: %0d rounds, %0d doorbells and %0d events dropped, %0d reads of the counters and ERROR_STATUS, %0d core cycles",
+             where, rounds, model.doorbells_dropped - doorbells_start, model.events_dropped - events_start, stream_reads, cycle - start);
+    drop_counts_now($sformatf("%s, after %0d doorbells and %0d events dropped in %0d cycles", where,
+                              model.doorbells_dropped - doorbells_start, model.events_dropped - events_start, cycle - start));
+
+    // A core reset alone in the traffic, as the last beats' drops are still
+    // on their way, read as soon as reads are allowed. The ports are left
+    // idle first, so that only the beats placed for the first cycle wait.
+    stream_on = 1;
+    zero_feed = 1;
+    fork
+      zero_feeder();
+      event_feeder();
+    join_none
+    cycles(40);
+    stream_on = 0;
+    zero_feed = 0;
+    while (doorbell_queue.size() != 0 || doorbell_valid || event_queue.size() != 0 || ack_valid)
+      @(posedge clk_core);
+    begin
+      int k;
+      int fall;
+      reset_pulse(5, k, fall);
+      reset_fall = fall - k;
+      if (reset_fall < 1 || reset_fall > 2)
+        fail($sformatf("%s: the readies fall %0d edges after the first edge that sees the reset port low, expected 1 or 2", where, reset_fall));
+    end
+    cycles(6);
+    first_reads({where, ", core reset in the stream"});
+    first_cycle_drops({where, ", core reset in the stream"});
+    fill_delay_min = 8;
+    fill_delay_max = 40;
+  endtask
+
+  task automatic test_drops();
+    int start;
+    start = cycle;
+    max_cycles = cycle + 40000;
+    capture_calibration();
+    capture_pin("case drop_capture");
+    drop_setup(40);
+    drop_lag_sweep(SOURCE_ZERO, "case drop_lag, doorbells");
+    drop_offset(SOURCE_OVERFLOW, "case drop_offset, doorbells");
+    drop_lag_sweep(SOURCE_RESERVED, "case drop_lag, events");
+    drop_offset(SOURCE_MISS, "case drop_offset, events");
+    drop_offset(SOURCE_STALE, "case drop_offset, events");
+    drop_combinations('{SOURCE_RESERVED, SOURCE_MISS, SOURCE_STALE}, "case drop_combinations, events");
+    drop_combinations('{SOURCE_ZERO, SOURCE_OVERFLOW}, "case drop_combinations, doorbells");
+    drop_retire_count("case drop_retire");
+    drop_link_loss("case drop_link_loss");
+    drop_stream(3000, "case drop_stream");
+    drop_setup(2);
+    drop_carries("case drop_carries");
+    drop_reset_last_cycle("case drop_reset");
+    drain(4000, "drops");
+    if (!capture_late_ok && !capture_early_ok)
+      fail("case drops: the sweeps agree with no single capture edge");
+    if (!capture_early_ok)
+      $display("case drops: capture edge of the sweeps as calibrated, %0d core cycles", cycle - start);
+    else if (!capture_late_ok)
+      $display("case drops: capture edge of the sweeps one before the calibrated, %0d core cycles", cycle - start);
+    else
+      $display("case drops: capture edge of the sweeps either, %0d core cycles", cycle - start);
+  endtask
+
   event bench_up;
 
   // The block may hold an event in its queue for a long time, for example
@@ -6023,6 +7042,18 @@
     if (test_name == "counters") begin
       test_overflow();
       gobackn_counts();
+      test_drops();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(bench_up);
+    if (test_name == "drop_stream") begin
+      drop_setup(40);
+      drop_stream(3000, "case drop_stream");
+      drain(4000, "drop stream");
+      check_counters("drop stream");
       finish_run();
     end
   end
@@ -6143,6 +7174,8 @@
     pause_check_from = -1;
     reset_edges = 0;
     release_edges = 1000;
+    short_reset = 0;
+    beat_watch = 0;
     presented_flavor = 0;
     for (int c = 0; c < 8; c++)
       class_count[c] = 0;
@@ -6183,6 +7216,7 @@
     ahb_last_complete = -1000;
     retire_write_id = -1;
     status_reads = 0;
+    drop_reads = 0;
     status_zero = 0;
     status_one = 0;
     status_exact = 0;
@@ -6206,7 +7240,7 @@
 
     start_up();
     if (!(test_name inside {"workload", "latency", "miss", "gobackn", "limit", "overflow", "backpressure", "random",
-                            "core_reset", "fabric_reset", "race", "classes", "retire_heads", "counters"})) begin
+                            "core_reset", "fabric_reset", "race", "classes", "retire_heads", "counters", "drop_stream"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
