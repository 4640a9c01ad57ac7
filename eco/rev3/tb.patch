diff --git a/tb/txsched_tb.sv b/tb/txsched_tb.sv
--- a/tb/txsched_tb.sv
+++ b/tb/txsched_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_WRITEBACKS_SENT = 12'h054;
   localparam logic [11:0] REG_RESENDS_SENT = 12'h058;
   localparam logic [11:0] REG_REWINDS = 12'h05c;
-  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5303;
 
   // event flavours of the receive engine
   localparam int FLAVOR_ACK = 0;
@@ -146,6 +146,10 @@
     $display("static fields checked: %0d descriptors (%0d retransmits), %0d of lines filled again (%0d retransmits), %0d of changed images (%0d retransmits)",
              model.static_checked, model.static_retransmits, model.static_refetched, model.static_refetched_retransmits,
              model.static_new_image, model.static_new_image_retransmits);
+    $display("STATUS[2] checked at %0d reads: %0d expected 0, %0d expected 1, %0d in a window that allows either; %0d isolated with the capture edge known%s",
+             status_reads, status_zero, status_one, status_reads - status_zero - status_one, status_exact,
+             capture_late_ok && capture_early_ok ? "" : capture_late_ok ? ", sweeps agree with the calibrated capture edge" :
+             capture_early_ok ? ", sweeps agree with the edge before the calibrated one" : ", sweeps agree with neither capture edge");
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -563,6 +567,11 @@
     else
       fall_edges = 0;
 
+    // STATUS[2]: the cycle that ends at this edge, before its beats are taken
+    model.status_cycle(cycle, s_descriptor_valid || s_fetch_valid);
+    if ((doorbell_valid && !s_doorbell_ready) || (fill_valid && !s_fill_ready) || (ack_valid && !s_ack_ready))
+      model.port_stalled(cycle);
+
     doorbell_moved = doorbell_valid && s_doorbell_ready;
     fill_moved = fill_valid && s_fill_ready;
     ack_moved = ack_valid && s_ack_ready;
@@ -578,6 +587,7 @@
       traffic_add(2, 256'(ack_data));
     if (descriptor_moved)
       traffic_add(3, 256'(s_descriptor_data));
+    descriptor_edge[cycle % STATUS_HISTORY] = descriptor_moved;
     if (fetch_moved)
       traffic_add(4, 256'(s_fetch_data));
 
@@ -670,6 +680,7 @@
       class_count[s_descriptor_data[14:12]]++;
       if (!model.descriptor(s_descriptor_data))
         fail(model.error);
+      model.refresh(qp);
       if (model.pause && pause_check_from >= 0 && cycle > pause_check_from)
         fail($sformatf("descriptor qp %0d psn %06h sent while paused", qp, psn));
       if (first_descriptor_cycle[qp] < 0) begin
@@ -696,6 +707,7 @@
       qp_requests[qp]++;
       if (!model.fetch_request(s_fetch_data)) begin
         fail(model.error);
+        model.refresh(qp);
       end else if (s_fetch_data[13:12] == 2'd1) begin
         fill_item_t item;
         total_fetches++;
@@ -703,8 +715,10 @@
         item.due = cycle + random_range(fill_delay_min, fill_delay_max);
         item.image = model.fill_image(qp);
         fill_queue.push_back(item);
+        model.refresh(qp);
       end else begin
         total_writebacks++;
+        model.refresh(qp);
       end
     end
 
@@ -712,7 +726,11 @@
     if (fill_moved && keep_fills && !model.started && queued_count[int'(fill_data[11:0])] != 0)
       old_fills_taken++;
     if (fill_moved) begin
-      void'(model.fill(fill_data));
+      last_fill_edge = cycle;
+      if (model.fill(fill_data))
+        model.unhold(int'(fill_data[11:0]));
+      model.refresh(int'(fill_data[11:0]));
+      model.beat_moved(cycle, 1);
       fill_valid <= 0;
     end
 
@@ -721,7 +739,12 @@
       event_result_e result;
       int qp;
       qp = int'(ack_data[11:0]);
+      last_event_edge = cycle;
       result = model.event_beat(ack_data);
+      if (result != EVENT_DROPPED)
+        model.unhold(qp);
+      model.refresh(qp);
+      model.beat_moved(cycle, 1);
       if (verbose)
         $display("%0d: event %h flavour %0d -> %s", cycle, ack_data, presented_flavor, result.name());
       last_event_cycle[qp] = cycle;
@@ -741,12 +764,22 @@
     // doorbells
     if (doorbell_moved) begin
       int qp;
+      bit late;
       qp = int'(doorbell_data[11:0]);
+      last_doorbell_edge = cycle;
       doorbells_moved++;
       queued_count[qp] -= int'(doorbell_data[31:16]);
       if (latency_qp == qp && latency_start < 0)
         latency_start = cycle;
-      void'(model.doorbell(doorbell_data));
+      // a count of 0 is dropped as its beat moves and holds nothing
+      late = model.retire_pending[qp];
+      if (model.doorbell(doorbell_data) && !late) begin
+        model.unhold(qp);
+        model.beat_moved(cycle, DOORBELL_HELD_CYCLES);
+      end else if (doorbell_data[31:16] != 0) begin
+        model.beat_moved(cycle, 1);
+      end
+      model.refresh(qp);
       doorbell_valid <= 0;
     end
 
@@ -919,7 +952,83 @@
   logic last_hresp;
   int ahb_wait_cycles;
 
+  // Core edges around each access. An access is performed at a core edge
+  // after the fabric edge that takes its address phase and before the one
+  // that completes it. With the bridge idle beforehand, that edge follows
+  // from the phase of the two clocks alone, which the calibration measures.
+  localparam int AHB_ISOLATION = 4;
+  int fabric_edge_core;
+  int fabric_edge_phase;
+  int ahb_accept_edge[int];
+  int ahb_accept_phase[int];
+  bit ahb_isolated[int];
+  int ahb_complete_edge[int];
+  int ahb_last_complete;
+  int capture_offset[int];
+  int retire_write_id;
+
+  // STATUS[2] reads judged, exactly or in a window
+  int status_reads;
+  int status_zero;
+  int status_one;
+  int status_exact;
+  bit descriptor_edge[STATUS_HISTORY];
+
+  // The last core edge in the numbering of cycle, which core_step advances
+  // at the falling edge after it. Core and fabric edges never coincide.
+  function automatic int core_edge_now();
+    return clk_core ? cycle + 1 : cycle;
+  endfunction
+
+  // capture edge of an isolated access, or -1
+  function automatic int ahb_capture(int id);
+    if (!ahb_isolated.exists(id) || !ahb_isolated[id] || !capture_offset.exists(ahb_accept_phase[id]))
+      return -1;
+    return ahb_accept_edge[id] + capture_offset[ahb_accept_phase[id]];
+  endfunction
+
+  // STATUS[2] against the model. A read with STATUS[1] set after a RETIRE
+  // write sees the retire held in the cycle before its capture.
+  task automatic status_judge(ahb_request_t request, logic [31:0] data);
+    int first;
+    int last;
+    int expected;
+    string where;
+    if (!checks_enabled || finished || !ahb_accept_edge.exists(request.id))
+      return;
+    if (data[31:3] != 0)
+      fail($sformatf("STATUS reads %h, unused bits set", data));
+    last = ahb_capture(request.id);
+    first = last - 1;
+    if (last < 0) begin
+      first = ahb_accept_edge[request.id] + 1;
+      last = ahb_complete_edge[request.id];
+    end else begin
+      status_exact++;
+    end
+    expected = model.quiescent_expected(first, last);
+    if (data[1] && retire_open && request.id > retire_write_id)
+      expected = 0;
+    status_reads++;
+    if (verbose)
+      $display("STATUS read captured at edges %0d to %0d: %h, expected STATUS[2] %0d", first, last, data, expected);
+    where = first == last ? $sformatf("captured at core edge %0d", first) : $sformatf("captured at a core edge from %0d to %0d", first, last);
+    if (expected == 0) begin
+      status_zero++;
+      if (data[2])
+        fail($sformatf("STATUS[2] reads 1 while the block holds covered work, read %s (STATUS %h)", where, data));
+    end else if (expected == 1) begin
+      status_one++;
+      if (!data[2])
+        fail($sformatf("STATUS[2] reads 0 while the block holds no covered work, read %s (STATUS %h)", where, data));
+    end
+  endtask
+
   task automatic ahb_complete(ahb_request_t request, logic [31:0] data, bit error, bit aborted);
+    ahb_complete_edge[request.id] = fabric_edge_core;
+    ahb_last_complete = fabric_cycle;
+    if (!request.write && request.addr == REG_STATUS && !error && !aborted)
+      status_judge(request, data);
     ahb_result_data[request.id] = data;
     ahb_result_error[request.id] = error;
     ahb_result_aborted[request.id] = aborted;
@@ -972,6 +1081,11 @@
     fabric_release_edges++;
 
     if (s_hreadyout) begin
+      if (ahb_address_active) begin
+        ahb_accept_edge[ahb_address.id] = fabric_edge_core;
+        ahb_accept_phase[ahb_address.id] = fabric_edge_phase;
+        ahb_isolated[ahb_address.id] = !ahb_data_active && fabric_cycle - ahb_last_complete >= AHB_ISOLATION;
+      end
       if (ahb_data_active) begin
         if (s_hresp && !(last_hresp && !last_hreadyout))
           fail($sformatf("AHB ERROR response to %h without its first cycle", ahb_data.addr));
@@ -1009,8 +1123,12 @@
     last_hresp = s_hresp;
   endtask
 
-  always @(posedge clk_fabric)
+  // the last core edge before each fabric edge, and how far before it in 10 ps
+  always @(posedge clk_fabric) begin
     fabric_port_at_edge = rst_fabric_n;
+    fabric_edge_core = core_edge_now();
+    fabric_edge_phase = int'(($realtime - core_edge_time) * 100.0);
+  end
 
   always @(negedge clk_fabric) begin
     if (!finished) begin
@@ -1114,10 +1232,13 @@
 
   // after the sweep: fills drain unmatched until the start bit is written
   task automatic core_start(int limit);
+    logic [31:0] value;
     wait_core_ready(limit);
     draining_fills = 1;
     reg_expect(REG_CONTROL, 32'h0, "CONTROL before the start bit");
-    reg_expect(REG_STATUS, 32'h1, "STATUS before the start bit");
+    reg_read(REG_STATUS, value);
+    if (value[1:0] != 2'b01)
+      fail($sformatf("STATUS before the start bit reads %h, expected core ready and no retire busy", value));
     reg_write(REG_CONTROL, 32'h2);
     reg_expect(REG_CONTROL, 32'h2, "CONTROL after the start bit");
   endtask
@@ -2271,6 +2392,7 @@
 
   task automatic retire_start(int qp, int late = 0);
     retire_open = 1;
+    retire_write_id = ahb_issued;
     model.retire_write(qp, late);
     reg_write(REG_RETIRE, 32'(qp));
   endtask
@@ -3750,6 +3872,33 @@
     end
   endtask
 
+  // STATUS read in traffic and through the drain that follows, each judged
+  // against the model when it completes
+  bit status_monitor_on;
+
+  task automatic status_monitor_start();
+    status_monitor_on = 1;
+    fork
+      while (status_monitor_on) begin
+        int id;
+        id = ahb_post(0, REG_STATUS, 32'h0, 3'd2);
+        ahb_wait(id);
+        if (ahb_result_error[id])
+          fail("STATUS read got ERROR in traffic");
+        cycles(id % 29);
+      end
+    join_none
+  endtask
+
+  // a long run must have judged reads of both values
+  task automatic status_monitor_stop(string where);
+    status_monitor_on = 0;
+    cycles(40);
+    $display("%s: STATUS[2] judged at %0d reads expecting 0 and %0d expecting 1, of %0d", where, status_zero, status_one, status_reads);
+    if (status_zero == 0 || status_one == 0)
+      fail($sformatf("%s: STATUS[2] never judged as %s", where, status_zero == 0 ? "0" : "1"));
+  endtask
+
   // INFLIGHT_LIMIT lowered and raised in traffic, then set back
   task automatic limit_churn(int length, int base);
     int start;
@@ -3821,12 +3970,14 @@
     event_gap = 30;
     ahb_gap = 30;
     generate_doorbells = 1;
+    status_monitor_start();
     fork
       counter_monitor(10000);
       limit_churn(10000, 64);
     join
     generate_doorbells = 0;
     drain(30000, "back-pressure");
+    status_monitor_stop("back-pressure");
     check_counters("back-pressure");
     if (model.error_status != 3'b101)
       fail($sformatf("bench: back-pressure run left error status %b, expected 101", model.error_status));
@@ -3848,12 +3999,14 @@
     ack_delay_min = 2;
     ack_delay_max = 120;
     generate_doorbells = 1;
+    status_monitor_start();
     fork
       counter_monitor(10000);
       limit_churn(10000, 24);
     join
     generate_doorbells = 0;
     drain(30000, "random");
+    status_monitor_stop("random");
     check_counters("random");
     clear_error_bits();
   endtask
@@ -4744,6 +4897,772 @@
     check_counters("classes");
   endtask
 
+  // register bridge idle for long enough that the next access is isolated
+  task automatic ahb_quiet();
+    while (ahb_queue.size() != 0 || ahb_address_active || ahb_data_active || fabric_cycle - ahb_last_complete < AHB_ISOLATION)
+      @(posedge clk_fabric);
+  endtask
+
+  // Fabric edges whose successor takes an address phase at a given phase.
+  // Every isolated access that the sweeps make starts at one phase, so that a
+  // shift of the trigger by one core cycle moves the capture by one edge.
+  task automatic ahb_align(int phase);
+    if (phase < 0)
+      return;
+    for (int edges = 0; edges < 13; edges++) begin
+      @(posedge clk_fabric);
+      if ((int'(($realtime - core_edge_time) * 100.0) + int'(FABRIC_PERIOD * 100.0)) % int'(core_period * 100.0) == phase)
+        break;
+    end
+  endtask
+
+  // Capture edges of isolated accesses, by the phase of the fabric edge that
+  // takes the address phase. With a pick in every cycle, a write of
+  // CONTROL[0] that takes effect at edge w stops the picks from cycle w + 1
+  // on, so the last descriptor before the gap moves at edge w + 3 (pick in
+  // cycle 7, descriptor at edge 10 in section Latency), and after a write
+  // that clears it the first descriptor moves at edge w + 4. The class is
+  // chosen one cycle ahead of the pick, and the specification leaves open
+  // whether CONTROL[0] holds back the choice or the pick, so the capture
+  // edge may also be one edge earlier. The sweeps accept either, provided
+  // that every read of the run agrees with the same one.
+  task automatic capture_calibration();
+    int qps[$];
+    int paused[int];
+    int resumed[int];
+    int start;
+    int wanted;
+    start = cycle;
+    for (int i = 0; i < 8; i++) begin
+      int qp;
+      qp = spread_qp(2700 + i);
+      new_qp(qp);
+      directed[qp] = 1;
+      qps.push_back(qp);
+      post(qp, 1);
+    end
+    drain(4000, "calibration setup");
+    reg_write(REG_INFLIGHT_LIMIT, 32'd4096);
+    foreach (qps[i]) begin
+      hold_acks[qps[i]] = 1;
+      post(qps[i], 60);
+    end
+    cycles(40);
+    wanted = (fabric_edge_phase + int'(FABRIC_PERIOD * 100.0)) % int'(core_period * 100.0);
+    for (int round = 0; round < 3; round++) begin
+      int id;
+      int accept;
+      int at;
+      foreach (qps[i])
+        if (model.credits[qps[i]] + queued_count[qps[i]] < 40)
+          post(qps[i], 40);
+
+      // pause: the gap in a stream of one descriptor per cycle
+      ahb_quiet();
+      ahb_align(wanted);
+      id = ahb_issued;
+      reg_write(REG_CONTROL, 32'h3);
+      cycles(8);
+      accept = ahb_accept_edge[id];
+      for (at = accept - 4; at <= cycle && descriptor_edge[at % STATUS_HISTORY]; at++)
+        ;
+      if (!ahb_isolated[id] || ahb_accept_phase[id] != wanted || at > cycle || at - 4 <= accept) begin
+        fail($sformatf("capture calibration: no gap in the descriptor stream after the pause written at core edge %0d to %0d, phase %0d",
+                       accept, ahb_complete_edge[id], ahb_accept_phase[id]));
+        break;
+      end
+      if (paused.exists(wanted) && paused[wanted] != at - 4 - accept)
+        fail($sformatf("capture calibration: at phase %0d the pause takes effect %0d edges after its address phase, earlier %0d",
+                       wanted, at - 4 - accept, paused[wanted]));
+      paused[wanted] = at - 4 - accept;
+
+      // resume: the first descriptor after the gap
+      ahb_quiet();
+      ahb_align(wanted);
+      id = ahb_issued;
+      reg_write(REG_CONTROL, 32'h2);
+      cycles(8);
+      accept = ahb_accept_edge[id];
+      for (at = accept + 1; at <= cycle && !descriptor_edge[at % STATUS_HISTORY]; at++)
+        ;
+      resumed[wanted] = at - 4 - accept;
+      if (ahb_accept_phase[id] != wanted || resumed[wanted] != paused[wanted])
+        fail($sformatf("capture calibration: at phase %0d the pause takes effect %0d edges after its address phase, clearing it %0d",
+                       wanted, paused[wanted], resumed[wanted]));
+      capture_offset[wanted] = paused[wanted];
+      cycles(20);
+    end
+    if (!capture_offset.exists(wanted))
+      fail("capture calibration: no calibrated phase");
+    else
+      $display("capture calibration: an access whose address phase is taken %0d ps after a core edge is performed %0d core edges later",
+               wanted * 10, capture_offset[wanted]);
+    sweep_phase = wanted;
+    foreach (qps[i]) begin
+      hold_acks[qps[i]] = 0;
+      ack_all(qps[i]);
+    end
+    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
+    drain(6000, "calibration");
+    $display("case capture_calibration: %0d core cycles", cycle - start);
+  endtask
+
+  // the beat or level that a sweep read is set beside
+  localparam int WINDOW_SIZE = 32;
+  localparam int TRIGGER_DOORBELL = 0;
+  localparam int TRIGGER_EVENT = 1;
+  localparam int TRIGGER_READY = 2;
+  localparam int TRIGGER_FILL = 3;
+  localparam int TRIGGER_RAW_EVENT = 4;
+  localparam int TRIGGER_RAW_FILL = 5;
+  int trigger_kind;
+  int sweep_phase;
+  int trigger_qp;
+  int trigger_count;
+  int trigger_psn;
+  logic [255:0] trigger_beat;
+
+  // edges of the last beats moved
+  int last_doorbell_edge;
+  int last_event_edge;
+  int last_fill_edge;
+
+  // Capture edge of the sweeps: the calibrated edge or the one before it,
+  // the same for every read of the run.
+  bit capture_late_ok;
+  bit capture_early_ok;
+  bit capture_mismatch;
+
+  // each trigger's beat moves at the edge after the one that fires it
+  task automatic fire_trigger();
+    case (trigger_kind)
+      TRIGGER_DOORBELL: post(trigger_qp, trigger_count);
+      TRIGGER_EVENT: schedule_event(trigger_qp, trigger_count, trigger_psn, 0);
+      TRIGGER_READY: descriptor_ready_rate = 100;
+      TRIGGER_FILL: fill_hold = 0;
+      TRIGGER_RAW_EVENT: schedule_raw_drop(trigger_beat[47:0], 0);
+      default: begin
+        fill_item_t item;
+        item.due = cycle;
+        item.image = trigger_beat;
+        fill_queue.push_back(item);
+      end
+    endcase
+  endtask
+
+  // One isolated STATUS read, planned so that the trigger's beat moves lead
+  // edges before the read's calibrated capture edge. Twelve fabric cycles
+  // span 25 core cycles, so the read keeps its phase when it waits for them.
+  task automatic status_beside(int lead, output int id, output int trigger_edge);
+    int accept;
+    int fabric_edges;
+    ahb_quiet();
+    ahb_align(sweep_phase);
+    for (fabric_edges = 0; ; fabric_edges += 12) begin
+      accept = core_edge_now() + int'($floor(($realtime + real'(fabric_edges + 1) * FABRIC_PERIOD - core_edge_time) / core_period));
+      trigger_edge = accept + capture_offset[sweep_phase] - lead;
+      if (trigger_edge >= core_edge_now() + 2)
+        break;
+    end
+    fork
+      begin
+        repeat (fabric_edges)
+          @(posedge clk_fabric);
+        id = ahb_post(0, REG_STATUS, 32'h0, 3'd2);
+      end
+      begin
+        while (core_edge_now() < trigger_edge - 1)
+          @(posedge clk_core);
+        fire_trigger();
+      end
+    join
+    ahb_wait(id);
+    if (ahb_capture(id) != accept + capture_offset[sweep_phase])
+      fail($sformatf("sweep read: address phase taken at core edge %0d, planned %0d", ahb_accept_edge[id], accept));
+  endtask
+
+  task automatic status_capture(int id, string where, output int capture);
+    capture = ahb_capture(id);
+    if (ahb_result_error[id])
+      fail($sformatf("%s: STATUS read got ERROR", where));
+    else if (capture < 0)
+      fail($sformatf("%s: capture edge of the STATUS read unknown (isolated %0d, phase %0d)", where,
+                     ahb_isolated[id], ahb_accept_phase[id]));
+  endtask
+
+  // an isolated read while nothing changes
+  task automatic status_expect(bit expected, string where);
+    int id;
+    int capture;
+    ahb_quiet();
+    ahb_align(sweep_phase);
+    id = ahb_post(0, REG_STATUS, 32'h0, 3'd2);
+    ahb_wait(id);
+    status_capture(id, where, capture);
+    if (ahb_result_data[id][2] != expected)
+      fail($sformatf("%s: STATUS[2] reads %0d at core edge %0d, expected %0d", where, ahb_result_data[id][2], capture, expected));
+  endtask
+
+  // every edge from first to last must have been read
+  task automatic sweep_covered(bit seen[int], int first, int last, string where);
+    string missing;
+    missing = "";
+    for (int k = first; k <= last; k++)
+      if (!seen.exists(k))
+        missing = {missing, $sformatf(" %0d", k)};
+    if (missing.len() != 0)
+      fail($sformatf("%s: no STATUS read captured at edges%s", where, missing));
+  endtask
+
+  // A read whose value is right at the calibrated capture edge (late), at
+  // the edge before it (early), or at neither.
+  task automatic capture_judge(bit late_ok, bit early_ok, string message);
+    capture_late_ok &= late_ok;
+    capture_early_ok &= early_ok;
+    if (!late_ok && !early_ok)
+      fail(message);
+    else if (!capture_late_ok && !capture_early_ok && !capture_mismatch) begin
+      capture_mismatch = 1;
+      fail($sformatf("%s, and earlier reads need the other capture edge", message));
+    end
+  endtask
+
+  // One read of a sweep against its expected value: 0 from edge first to
+  // last, both counted from the trigger's beat, and 1 elsewhere.
+  task automatic sweep_judge(int id, int trigger, int first, int last, string where, ref bit seen[int]);
+    int capture;
+    int at;
+    bit late;
+    bit early;
+    status_capture(id, where, capture);
+    if (capture < 0 || trigger < 0)
+      return;
+    at = capture - trigger;
+    late = !(at >= first && at <= last);
+    early = !(at - 1 >= first && at - 1 <= last);
+    if (verbose)
+      $display("%s: edge %0d reads %0d", where, at, ahb_result_data[id][2]);
+    capture_judge(ahb_result_data[id][2] == late, ahb_result_data[id][2] == early,
+                  $sformatf("%s: STATUS[2] reads %0d at edge %0d or %0d after the trigger, expected 0 %s and 1 elsewhere",
+                            where, ahb_result_data[id][2], at - 1, at,
+                            first < -50 ? $sformatf("up to edge %0d", last) : $sformatf("from edge %0d to %0d", first, last)));
+    seen[at] = 1;
+  endtask
+
+  // The Revision 3 example: a doorbell of one packet for a resident queue
+  // pair with no credits and room, moving at edge 0, reads 0 at edges 2 to
+  // 11, over the credit add that runs as a side operation in cycles 4 to 6
+  // before the insert, the pick and the descriptor at edge 10.
+  task automatic quiescent_doorbell_path(int qp);
+    bit seen[int];
+    int start;
+    start = cycle;
+    trigger_kind = TRIGGER_DOORBELL;
+    trigger_qp = qp;
+    trigger_count = 1;
+    hold_acks[qp] = 1;
+    for (int lead = -1; lead <= 14; lead++) begin
+      int id;
+      int planned;
+      int sent;
+      sent = qp_descriptors[qp];
+      probe_start(qp);
+      status_beside(lead, id, planned);
+      wait_descriptors(qp, sent + 1, 60);
+      if (probe_descriptor - probe_doorbell != 10)
+        fail($sformatf("case quiescent_doorbell_path: descriptor of qp %0d moved %0d edges after its doorbell, not 10",
+                       qp, probe_descriptor - probe_doorbell));
+      sweep_judge(id, probe_doorbell, 2, 11, "case quiescent_doorbell_path", seen);
+      probe_qp = -1;
+      ack_all(qp);
+      wait_quiet(qp, 200, "case quiescent_doorbell_path");
+    end
+    hold_acks[qp] = 0;
+    sweep_covered(seen, -1, 14, "case quiescent_doorbell_path");
+    $display("case quiescent_doorbell_path: qp %0d, %0d edges read, %0d core cycles", qp, seen.size(), cycle - start);
+  endtask
+
+  // A path from an event to the last descriptor it causes, swept edge by
+  // edge. The bit reads 0 from the second edge after the event to the edge
+  // after the last descriptor, and 1 on either side.
+  task automatic event_path_sweep(int qp, int flavor, int descriptors, int last_lead, string where);
+    bit seen[int];
+    int start;
+    int longest;
+    int shortest;
+    start = cycle;
+    longest = 0;
+    shortest = 1000;
+    trigger_kind = TRIGGER_EVENT;
+    trigger_qp = qp;
+    trigger_count = flavor;
+    for (int lead = -1; lead <= last_lead && (lead <= longest + 3 || lead < 4); lead++) begin
+      int id;
+      int sent;
+      int planned;
+      int path;
+      sent = qp_descriptors[qp];
+      trigger_psn = model.oldest_psn[qp];
+      status_beside(lead, id, planned);
+      wait_descriptors(qp, sent + descriptors, 300);
+      if (qp_descriptors[qp] != sent + descriptors || last_event_edge != planned) begin
+        fail($sformatf("%s: qp %0d sent %0d descriptors after the event at edge %0d (planned %0d), expected %0d", where, qp,
+                       qp_descriptors[qp] - sent, last_event_edge, planned, descriptors));
+        break;
+      end
+      path = last_descriptor_cycle[qp] - last_event_edge;
+      longest = path > longest ? path : longest;
+      shortest = path < shortest ? path : shortest;
+      sweep_judge(id, last_event_edge, 2, path + 1, where, seen);
+      cycles(SETTLE_CYCLES);
+    end
+    sweep_covered(seen, -1, longest + 3 < last_lead ? longest + 3 : last_lead, where);
+    $display("%s: qp %0d, last descriptor %0d to %0d edges after the event, %0d edges read, %0d core cycles",
+             where, qp, shortest, longest, seen.size(), cycle - start);
+  endtask
+
+  // Credits that the limit holds back are not covered. At limit 8 a doorbell
+  // of 20 gives eight picks, after which the bit reads 1. A doorbell for the
+  // queue pair at its limit is held up to its result at the window, edges 2
+  // to 7. An ACK of one packet re-arms it through the bitmap for one pick,
+  // and a timeout rewinds and resends all eight, each time back to the limit.
+  task automatic quiescent_held_credits(int qp);
+    bit seen[int];
+    int start;
+    int sent;
+    start = cycle;
+    reg_write(REG_INFLIGHT_LIMIT, 32'd8);
+    hold_acks[qp] = 1;
+    sent = qp_descriptors[qp];
+    post(qp, 20);
+    wait_descriptors(qp, sent + 8, 200);
+    cycles(SETTLE_CYCLES + 20);
+    if (qp_descriptors[qp] != sent + 8 || model.credits[qp] != 12)
+      fail($sformatf("case quiescent_held_credits: qp %0d sent %0d of a doorbell of 20 at limit 8", qp, qp_descriptors[qp] - sent));
+    status_expect(1, "case quiescent_held_credits, 12 credits held back at the limit");
+
+    trigger_kind = TRIGGER_DOORBELL;
+    trigger_qp = qp;
+    trigger_count = 4;
+    for (int lead = -1; lead <= 10; lead++) begin
+      int id;
+      int planned;
+      status_beside(lead, id, planned);
+      sweep_judge(id, last_doorbell_edge, 2, 7, "case quiescent_at_limit_doorbell", seen);
+    end
+    sweep_covered(seen, -1, 10, "case quiescent_at_limit_doorbell");
+    if (qp_descriptors[qp] != sent + 8)
+      fail($sformatf("case quiescent_at_limit_doorbell: qp %0d sent a packet above its limit", qp));
+
+    event_path_sweep(qp, FLAVOR_ACK, 1, 1000, "case quiescent_ack_path");
+    event_path_sweep(qp, FLAVOR_TIMEOUT, 8, 8, "case quiescent_timeout_path");
+    hold_acks[qp] = 0;
+    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
+    ack_all(qp);
+    wait_quiet(qp, 2000, "case quiescent_held_credits");
+    $display("case quiescent_held_credits: qp %0d, %0d core cycles", qp, cycle - start);
+  endtask
+
+  // A descriptor held by descriptor_ready low is the only work. The bit
+  // rises at the second edge after the descriptor moves.
+  task automatic quiescent_descriptor_held(int qp);
+    bit seen[int];
+    int start;
+    start = cycle;
+    trigger_kind = TRIGGER_READY;
+    hold_acks[qp] = 1;
+    for (int lead = -1; lead <= 4; lead++) begin
+      int id;
+      int sent;
+      int planned;
+      sent = qp_descriptors[qp];
+      descriptor_ready_rate = 0;
+      post(qp, 1);
+      cycles(30);
+      if (!s_descriptor_valid)
+        fail("case quiescent_descriptor_held: no descriptor offered");
+      if (lead == -1)
+        status_expect(0, "case quiescent_descriptor_held, a descriptor held by descriptor_ready");
+      status_beside(lead, id, planned);
+      wait_descriptors(qp, sent + 1, 40);
+      sweep_judge(id, last_descriptor_cycle[qp], -100, 1, "case quiescent_descriptor_held", seen);
+      ack_all(qp);
+      wait_quiet(qp, 200, "case quiescent_descriptor_held");
+    end
+    descriptor_ready_rate = 100;
+    hold_acks[qp] = 0;
+    sweep_covered(seen, -1, 4, "case quiescent_descriptor_held");
+    $display("case quiescent_descriptor_held: qp %0d, %0d core cycles", qp, cycle - start);
+  endtask
+
+  // A window entry while CONTROL[0] is set is the only work.
+  task automatic quiescent_paused_entry(int qp);
+    int start;
+    start = cycle;
+    reg_write(REG_CONTROL, 32'h3);
+    post(qp, 1);
+    cycles(SETTLE_CYCLES + 10);
+    status_expect(0, "case quiescent_paused_entry, an entry in the window while paused");
+    reg_write(REG_CONTROL, 32'h2);
+    wait_descriptors(qp, qp_descriptors[qp] + 1, 100);
+    ack_all(qp);
+    wait_quiet(qp, 200, "case quiescent_paused_entry");
+    status_expect(1, "case quiescent_paused_entry, after the pause");
+    $display("case quiescent_paused_entry: qp %0d, %0d core cycles", qp, cycle - start);
+  endtask
+
+  // A doorbell at the head of the intake whose set has no victim, the four
+  // ways holding packets in flight without credits, is the only work.
+  task automatic quiescent_intake_head(int set);
+    int pinned[4];
+    int head;
+    int start;
+    start = cycle;
+    pinned = '{-1, -1, -1, -1};
+    set_pinned(set, pinned, 1);
+    head = free_qp(set);
+    new_qp(head);
+    directed[head] = 1;
+    post(head, 1);
+    cycles(SETTLE_CYCLES + 20);
+    if (model.fetching[head] || qp_requests[head] != 0)
+      fail($sformatf("case quiescent_intake_head: qp %0d fetched while the four ways of set %0d hold packets in flight", head, set));
+    status_expect(0, "case quiescent_intake_head, a doorbell waiting at the head of the intake");
+    set_pinned(set, pinned, 0);
+    wait_quiet(head, 2000, "case quiescent_intake_head");
+    drain(3000, "case quiescent_intake_head");
+    status_expect(1, "case quiescent_intake_head, after the fetch");
+    $display("case quiescent_intake_head: set %0d, %0d core cycles", set, cycle - start);
+  endtask
+
+  // A fetch entry alone: the window is full of paused entries when a doorbell
+  // misses, so the queue pair gets no window entry, and once the pause is
+  // cleared and the entries have left, only the fetch entry and the doorbell
+  // parked behind it are held while the fill waits.
+  task automatic quiescent_fetch_alone(int first_index);
+    int fillers[$];
+    int qp;
+    int sent;
+    int start;
+    start = cycle;
+    for (int index = first_index; fillers.size() < WINDOW_SIZE; index++) begin
+      qp = spread_qp(index);
+      new_qp(qp);
+      directed[qp] = 1;
+      post(qp, 1);
+      fillers.push_back(qp);
+    end
+    drain(4000, "case quiescent_fetch_alone setup");
+    reg_write(REG_CONTROL, 32'h3);
+    foreach (fillers[i])
+      post(fillers[i], 1);
+    cycles(80);
+    qp = spread_qp(first_index + WINDOW_SIZE);
+    new_qp(qp);
+    directed[qp] = 1;
+    fill_hold = 1;
+    sent = qp_descriptors[qp];
+    post(qp, 1);
+    cycles(40);
+    reg_write(REG_CONTROL, 32'h2);
+    foreach (fillers[i])
+      wait_quiet(fillers[i], 400, "case quiescent_fetch_alone");
+    cycles(SETTLE_CYCLES + 20);
+    if (!model.fetching[qp] || qp_descriptors[qp] != sent)
+      fail($sformatf("case quiescent_fetch_alone: qp %0d not waiting for its fill", qp));
+    status_expect(0, "case quiescent_fetch_alone, a fetch entry and its parked doorbell with the window empty");
+    fill_hold = 0;
+    wait_quiet(qp, 400, "case quiescent_fetch_alone");
+    status_expect(1, "case quiescent_fetch_alone, after the fill");
+    $display("case quiescent_fetch_alone: qp %0d, %0d core cycles", qp, cycle - start);
+  endtask
+
+  // A fetch whose fill is held, then released: the bit rises at the second
+  // edge after the last descriptor. Before that a fetch waits on the link
+  // with fetch_ready low.
+  task automatic quiescent_fill_wait(int first_index);
+    bit seen[int];
+    int start;
+    int index;
+    int path;
+    start = cycle;
+    index = first_index;
+    path = 0;
+    trigger_kind = TRIGGER_FILL;
+    for (int lead = -1; lead <= 4; lead++) begin
+      int id;
+      int qp;
+      int sent;
+      int planned;
+      qp = spread_qp(index++);
+      new_qp(qp);
+      directed[qp] = 1;
+      hold_acks[qp] = 1;
+      fill_hold = 1;
+      if (lead == -1)
+        fetch_ready_rate = 0;
+      post(qp, 1);
+      cycles(30);
+      if (lead == -1) begin
+        if (!s_fetch_valid)
+          fail("case quiescent_request_wait: no request offered with fetch_ready low");
+        status_expect(0, "case quiescent_request_wait, a fetch waiting on the link");
+        fetch_ready_rate = 100;
+        cycles(10);
+        status_expect(0, "case quiescent_fill_wait, a fetch waiting for its fill");
+      end
+      if (!model.fetching[qp])
+        fail($sformatf("case quiescent_fill_wait: qp %0d not fetched", qp));
+      sent = qp_descriptors[qp];
+      status_beside(lead + path, id, planned);
+      wait_descriptors(qp, sent + 1, 200);
+      if (path == 0) begin
+        path = last_descriptor_cycle[qp] - last_fill_edge;
+        lead--;
+      end else begin
+        sweep_judge(id, last_descriptor_cycle[qp], -100, 1, "case quiescent_fill_wait", seen);
+      end
+      hold_acks[qp] = 0;
+      ack_all(qp);
+      wait_quiet(qp, 200, "case quiescent_fill_wait");
+    end
+    fill_hold = 0;
+    sweep_covered(seen, -1, 4, "case quiescent_fill_wait");
+    $display("case quiescent_fill_wait: descriptor %0d edges after the fill, %0d queue pairs, %0d core cycles", path, index - first_index, cycle - start);
+  endtask
+
+  // Beats that leave nothing behind: a fill that matches no fetch and an
+  // event for a queue pair without a context are held from the second edge
+  // after their beat until they are dropped, and a doorbell of count 0 is
+  // never held. The drop must come in one piece and within the settle time.
+  task automatic dropped_beat_sweep(int kind, int first_index, int doorbell_qp, string where);
+    bit value_at[int];
+    bit seen[int];
+    int leads[$];
+    int start;
+    int index;
+    int dropped;
+    int first_zero;
+    start = cycle;
+    index = first_index;
+    for (int lead = -1; lead <= (kind == TRIGGER_DOORBELL ? 4 : 7); lead++)
+      leads.push_back(lead);
+    if (kind != TRIGGER_DOORBELL) begin
+      leads.push_back(SETTLE_CYCLES / 2 + 2);
+      leads.push_back(SETTLE_CYCLES + 2);
+    end
+    foreach (leads[i]) begin
+      int id;
+      int qp;
+      int planned;
+      int moved;
+      qp = spread_qp(index++);
+      trigger_kind = kind;
+      trigger_qp = doorbell_qp;
+      trigger_count = 0;
+      if (kind == TRIGGER_RAW_EVENT)
+        trigger_beat = 256'(make_event(qp, 0, random_word()));
+      else if (kind == TRIGGER_RAW_FILL)
+        trigger_beat = model.fill_image(qp);
+      status_beside(leads[i], id, planned);
+      cycles(SETTLE_CYCLES);
+      moved = kind == TRIGGER_DOORBELL ? last_doorbell_edge : kind == TRIGGER_RAW_EVENT ? last_event_edge : last_fill_edge;
+      if (moved != planned)
+        fail($sformatf("%s: the beat moved at edge %0d, planned %0d", where, moved, planned));
+      else if (!ahb_result_error[id]) begin
+        seen[leads[i]] = 1;
+        value_at[leads[i]] = ahb_result_data[id][2];
+      end
+    end
+    first_zero = 1000;
+    dropped = -1000;
+    foreach (value_at[at])
+      if (!value_at[at]) begin
+        first_zero = at < first_zero ? at : first_zero;
+        dropped = at > dropped ? at : dropped;
+      end
+    foreach (value_at[at])
+      if (value_at[at] == (at >= first_zero && at <= dropped))
+        fail($sformatf("%s: STATUS[2] reads %0d at edge %0d after the beat, between reads of 0 at edges %0d and %0d", where,
+                       value_at[at], at, first_zero, dropped));
+    if (kind == TRIGGER_DOORBELL)
+      capture_judge(dropped < 0, dropped < 0, $sformatf("%s: STATUS[2] reads 0 from edge %0d to %0d after a doorbell of count 0",
+                                                        where, first_zero, dropped));
+    else if (dropped < 0)
+      capture_judge(0, 0, $sformatf("%s: STATUS[2] never reads 0 after the beat, expected 0 from edge 2", where));
+    else
+      capture_judge(first_zero == 2 && dropped <= SETTLE_CYCLES + 1, first_zero == 3 && dropped <= SETTLE_CYCLES + 2,
+                    $sformatf("%s: STATUS[2] reads 0 from edge %0d to %0d after the beat, expected from edge 2 to %0d at most",
+                              where, first_zero, dropped, SETTLE_CYCLES + 1));
+    $display("%s: %s, %0d edges read, %0d core cycles", where,
+             dropped < 0 ? "STATUS[2] never reads 0" : $sformatf("STATUS[2] reads 0 from edge %0d to %0d after the beat", first_zero, dropped),
+             seen.size(), cycle - start);
+  endtask
+
+  // A raise of the limit while the entry holds allowance: the issue that
+  // ends the entry finds room and re-arms the queue pair, and its re-arm is
+  // covered on its way to the bitmap. The entry waits behind descriptor_ready
+  // until the sweep releases it.
+  task automatic quiescent_issue_rearm(int qp, int first_lead, int last_lead);
+    bit seen[int];
+    int start;
+    int longest;
+    int rearmed;
+    start = cycle;
+    longest = 0;
+    rearmed = 0;
+    trigger_kind = TRIGGER_READY;
+    hold_acks[qp] = 1;
+    for (int lead = first_lead; lead <= last_lead; lead++) begin
+      int id;
+      int sent;
+      int planned;
+      int path;
+      reg_write(REG_INFLIGHT_LIMIT, 32'd8);
+      descriptor_ready_rate = 0;
+      sent = qp_descriptors[qp];
+      post(qp, 12);
+      cycles(30);
+      reg_write(REG_INFLIGHT_LIMIT, 32'd12);
+      probe_start(qp);
+      status_beside(lead, id, planned);
+      wait_descriptors(qp, sent + 12, 200);
+      probe_qp = -1;
+      if (qp_descriptors[qp] == sent + 12)
+        rearmed++;
+      path = last_descriptor_cycle[qp] - probe_descriptor;
+      longest = path > longest ? path : longest;
+      sweep_judge(id, probe_descriptor, -100, path + 1, "case quiescent_issue_rearm", seen);
+      ack_all(qp);
+      wait_quiet(qp, 400, "case quiescent_issue_rearm");
+    end
+    hold_acks[qp] = 0;
+    descriptor_ready_rate = 100;
+    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
+    sweep_covered(seen, first_lead, last_lead, "case quiescent_issue_rearm");
+    if (rearmed == 0)
+      fail("case quiescent_issue_rearm: the issue that ended the entry never re-armed the queue pair");
+    $display("case quiescent_issue_rearm: qp %0d, last descriptor %0d edges after the first, %0d edges read, %0d core cycles",
+             qp, longest, seen.size(), cycle - start);
+  endtask
+
+  // A retire that waits for its queue pair's fill. STATUS[1] and STATUS[2]
+  // come from one read, and the retire is held up to the edge at which
+  // STATUS[1] falls, so STATUS[2] reads 0 in every read with STATUS[1] set
+  // and in the first with STATUS[1] clear. The retire's operation in the
+  // bank pipe may finish later, within its four stages and the lag.
+  localparam int RETIRE_SETTLE = 4 + 2;
+  task automatic quiescent_retire(int qp);
+    int at_list[$];
+    bit busy_list[$];
+    bit quiet_list[$];
+    int descriptor_list[$];
+    bit seen[int];
+    int start;
+    int last_busy;
+    int first_idle;
+    int rise;
+    int step;
+    int ones;
+    start = cycle;
+    ones = 0;
+    trigger_kind = TRIGGER_FILL;
+    last_busy = -1000;
+    first_idle = 1000;
+    step = 3;
+    for (int lead = 9; lead < 80; lead += step) begin
+      int id;
+      int planned;
+      fill_hold = 1;
+      model.set_host_image(qp, random_range(0, 24'hff_ffff));
+      post(qp, 1);
+      cycles(30);
+      if (!model.fetching[qp])
+        fail($sformatf("case quiescent_retire: qp %0d not fetched", qp));
+      retire_start(qp);
+      if (at_list.size() == 0)
+        status_expect(0, "case quiescent_retire, a retire waiting for its fill");
+      status_beside(lead, id, planned);
+      retire_wait(qp, 400, "case quiescent_retire");
+      if (last_fill_edge != planned || ahb_result_error[id]) begin
+        fail($sformatf("case quiescent_retire: the fill moved at edge %0d, planned %0d", last_fill_edge, planned));
+        break;
+      end
+      at_list.push_back(lead);
+      busy_list.push_back(ahb_result_data[id][1]);
+      quiet_list.push_back(ahb_result_data[id][2]);
+      descriptor_list.push_back(last_descriptor_cycle[qp] - last_fill_edge);
+      seen[lead] = 1;
+      if (ahb_result_data[id][1] && lead > last_busy)
+        last_busy = lead;
+      if (!ahb_result_data[id][1] && lead < first_idle)
+        first_idle = lead;
+
+      // coarse steps until STATUS[1] is seen to fall, then every edge around it
+      if (step == 3 && first_idle < 1000) begin
+        step = 1;
+        lead = last_busy - 2;
+      end
+      ones = step == 1 && ahb_result_data[id][2] ? ones + 1 : 0;
+      if (ones == 2 || lead > first_idle + RETIRE_SETTLE + 2)
+        break;
+    end
+    fill_hold = 0;
+    if (first_idle - last_busy != 1)
+      fail($sformatf("case quiescent_retire: STATUS[1] read 1 up to edge %0d after the fill and 0 from edge %0d", last_busy, first_idle));
+    rise = 1000;
+    foreach (at_list[i])
+      if (quiet_list[i] && at_list[i] < rise)
+        rise = at_list[i];
+    foreach (at_list[i]) begin
+      if (quiet_list[i] != (at_list[i] >= rise))
+        fail($sformatf("case quiescent_retire: STATUS[2] reads %0d at edge %0d after the fill, after a read of 1 at edge %0d",
+                       quiet_list[i], at_list[i], rise));
+      if (quiet_list[i] && (busy_list[i] || at_list[i] <= first_idle))
+        fail($sformatf("case quiescent_retire: STATUS[2] reads 1 at edge %0d after the fill with STATUS[1] %0d, which reads 0 from edge %0d",
+                       at_list[i], busy_list[i], first_idle));
+    end
+    if (rise > first_idle + RETIRE_SETTLE && rise > descriptor_list[0] + 3)
+      fail($sformatf("case quiescent_retire: STATUS[2] reads 1 from edge %0d after the fill, %0d edges after STATUS[1] fell", rise, rise - first_idle));
+    sweep_covered(seen, last_busy - 1, rise + 1, "case quiescent_retire");
+    $display("case quiescent_retire: qp %0d, STATUS[1] reads 0 from edge %0d after the fill and STATUS[2] 1 from edge %0d, %0d reads, %0d core cycles",
+             qp, first_idle, rise, at_list.size(), cycle - start);
+  endtask
+
+  task automatic test_quiescent();
+    int qp;
+    int start;
+    start = cycle;
+    capture_calibration();
+    qp = spread_qp(2720);
+    new_qp(qp);
+    directed[qp] = 1;
+    post(qp, 1);
+    drain(3000, "quiescent setup");
+    quiescent_doorbell_path(qp);
+    quiescent_descriptor_held(qp);
+    quiescent_paused_entry(qp);
+    quiescent_held_credits(qp);
+    quiescent_issue_rearm(qp, 6, 13);
+    quiescent_intake_head(37);
+    quiescent_fill_wait(2730);
+    quiescent_fetch_alone(2740);
+    dropped_beat_sweep(TRIGGER_RAW_EVENT, 2780, -1, "case quiescent_dropped_event");
+    dropped_beat_sweep(TRIGGER_RAW_FILL, 2820, -1, "case quiescent_unmatched_fill");
+    clear_error_status();
+    dropped_beat_sweep(TRIGGER_DOORBELL, 2860, qp, "case quiescent_doorbell_count_0");
+    qp = spread_qp(2900);
+    new_qp(qp);
+    directed[qp] = 1;
+    quiescent_retire(qp);
+    drain(3000, "quiescent");
+    check_counters("quiescent");
+    if (!capture_late_ok && !capture_early_ok)
+      fail("case quiescent: the sweeps agree with no single capture edge");
+    $display("case quiescent: capture edge of the sweeps %s, %0d core cycles",
+             capture_late_ok && capture_early_ok ? "either" : capture_late_ok ? "as calibrated" : "one before the calibrated", cycle - start);
+  endtask
+
   event bench_up;
 
   // The block may hold an event in its queue for a long time, for example
@@ -4778,6 +5697,7 @@
     @(bench_up);
     if (test_name == "latency") begin
       test_latency();
+      test_quiescent();
       finish_run();
     end
   end
@@ -5006,6 +5926,19 @@
     end
     drops_awaited = 0;
     drops_seen = 0;
+    last_doorbell_edge = -1000;
+    last_event_edge = -1000;
+    last_fill_edge = -1000;
+    ahb_last_complete = -1000;
+    retire_write_id = -1;
+    status_reads = 0;
+    status_zero = 0;
+    status_one = 0;
+    status_exact = 0;
+    capture_late_ok = 1;
+    capture_early_ok = 1;
+    capture_mismatch = 0;
+    sweep_phase = -1;
     configure_defaults();
     rst_core_n = 0;
     rst_fabric_n = 0;
