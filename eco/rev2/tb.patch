diff --git a/tb/txsched_tb.sv b/tb/txsched_tb.sv
--- a/tb/txsched_tb.sv
+++ b/tb/txsched_tb.sv
@@ -22,7 +22,9 @@
   localparam logic [11:0] REG_DESCRIPTORS_SENT = 12'h04c;
   localparam logic [11:0] REG_FETCHES_SENT = 12'h050;
   localparam logic [11:0] REG_WRITEBACKS_SENT = 12'h054;
-  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
+  localparam logic [11:0] REG_RESENDS_SENT = 12'h058;
+  localparam logic [11:0] REG_REWINDS = 12'h05c;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
 
   // event flavours of the receive engine
   localparam int FLAVOR_ACK = 0;
@@ -128,6 +130,12 @@
 
   // run control
   task automatic finish_run();
+    if (!finished && errors == 0)
+      gobackn_counters("end of run");
+    finish_report();
+  endtask
+
+  task automatic finish_report();
     if (finished)
       return;
     finished = 1;
@@ -149,7 +157,7 @@
     errors++;
     $display("ERROR core cycle %0d (%0t): %s", cycle, $time, message);
     if (errors >= MAX_ERRORS)
-      finish_run();
+      finish_report();
   endtask
 
   // bench random stream
@@ -535,7 +543,7 @@
     edge_in_reset = !core_port_at_edge;
     if (cycle > max_cycles) begin
       fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, max_cycles));
-      finish_run();
+      finish_report();
     end
 
     // reset bookkeeping, edges counted from the one that first sees the port low
@@ -1223,6 +1231,7 @@
     reg_expect(REG_DESCRIPTORS_SENT, 32'(model.descriptors_sent), {where, ": DESCRIPTORS_SENT"});
     reg_expect(REG_FETCHES_SENT, 32'(model.fetches_sent), {where, ": FETCHES_SENT"});
     reg_expect(REG_WRITEBACKS_SENT, 32'(model.writebacks_sent), {where, ": WRITEBACKS_SENT"});
+    gobackn_counters(where);
     reg_read(REG_ERROR_STATUS, value);
     if (value[31:3] != 0 || !model.error_status_read(value[2:0]))
       fail($sformatf("%s: ERROR_STATUS (%03h) reads %h, expected %h", where, REG_ERROR_STATUS, value, {29'h0, model.error_status}));
@@ -1235,6 +1244,29 @@
       fail($sformatf("%s: STATUS %h shows a retire busy with none written", where, value));
   endtask
 
+  // RESENDS_SENT and REWINDS against the model, also in traffic. Each read
+  // lies between the count of settled events when it was posted and the count
+  // of events moved when it completed.
+  task automatic gobackn_counters(string where);
+    int ids[2];
+    int low[2];
+    int high[2];
+    string names[2];
+    names = '{"RESENDS_SENT", "REWINDS"};
+    low = '{model.resends_sent, model.rewinds_settled};
+    ids[0] = ahb_post(0, REG_RESENDS_SENT, 32'h0, 3'd2);
+    ids[1] = ahb_post(0, REG_REWINDS, 32'h0, 3'd2);
+    ahb_wait(ids[1]);
+    high = '{model.resends_sent, model.rewinds};
+    for (int i = 0; i < 2; i++) begin
+      if (ahb_result_error[ids[i]])
+        fail($sformatf("%s: %s read got ERROR", where, names[i]));
+      else if (ahb_result_data[ids[i]] - 32'(low[i]) > 32'(high[i] - low[i]))
+        fail($sformatf("%s: %s reads %0d, expected %0d%s", where, names[i], ahb_result_data[ids[i]], high[i],
+                       low[i] == high[i] ? "" : $sformatf(" or down to %0d", low[i])));
+    end
+  endtask
+
   // W1C one bit at a time
   task automatic clear_error_bits();
     reg_write(REG_ERROR_STATUS, 32'h0);
@@ -1298,7 +1330,7 @@
     reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after reset");
     for (int c = 0; c < 8; c++)
       reg_expect(REG_QUANTUM0 + 12'(4 * c), 32'h8, $sformatf("QUANTUM%0d after reset", c));
-    for (int r = 0; r < 6; r++)
+    for (int r = 0; r < 8; r++)
       reg_expect(REG_DOORBELLS_DROPPED + 12'(4 * r), 32'h0, $sformatf("counter %03h after reset", REG_DOORBELLS_DROPPED + 12'(4 * r)));
     reg_read(REG_STATUS, value);
     if (!value[0])
@@ -1324,7 +1356,7 @@
     reg_expect(REG_CONTROL, 32'h2, "CONTROL after writing 0");
 
     // unmapped offsets read 0 and ignore writes
-    unmapped = '{12'h014, 12'h01c, 12'h058, 12'h05c, 12'h060, 12'h100, 12'h400, 12'hffc};
+    unmapped = '{12'h014, 12'h01c, 12'h060, 12'h064, 12'h0fc, 12'h100, 12'h400, 12'hffc};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hffff_ffff);
       reg_expect(unmapped[i], 32'h0, "unmapped offset");
@@ -1337,6 +1369,10 @@
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     reg_write(REG_DESCRIPTORS_SENT, 32'h1234);
     reg_expect(REG_DESCRIPTORS_SENT, 32'h0, "DESCRIPTORS_SENT after a write");
+    reg_write(REG_RESENDS_SENT, 32'h1234);
+    reg_expect(REG_RESENDS_SENT, 32'h0, "RESENDS_SENT after a write");
+    reg_write(REG_REWINDS, 32'h1234);
+    reg_expect(REG_REWINDS, 32'h0, "REWINDS after a write");
 
     // sizes other than word and unaligned addresses
     reg_expect_error(1, REG_INFLIGHT_LIMIT, 3'd0, "byte write");
@@ -3414,6 +3450,48 @@
     $display("case limit_rearm: qp %0d, %0d core cycles", qp, cycle - start);
   endtask
 
+  // Rewinds of 20 packets each on 17 queue pairs after the limit has been
+  // lowered to 2. Sixteen take the resend entries and a timeout of the 17th waits
+  // at the head of the event queue for an entry, with the ACKs behind it.
+  // Every packet must still be sent again and acknowledged.
+  task automatic limit_lowered_resends();
+    int qps[$];
+    int start;
+    int resent;
+    start = cycle;
+    reg_write(REG_INFLIGHT_LIMIT, 32'd32);
+    for (int i = 0; i < 17; i++) begin
+      int qp;
+      qp = free_qp(40 + i);
+      new_qp(qp);
+      directed[qp] = 1;
+      qps.push_back(qp);
+      post(qp, 1);
+    end
+    drain(4000, "case limit_lowered_resends setup");
+    foreach (qps[i]) begin
+      hold_acks[qps[i]] = 1;
+      post(qps[i], 20);
+    end
+    foreach (qps[i])
+      wait_descriptors(qps[i], qp_descriptors[qps[i]] + 20, 600);
+    foreach (qps[i])
+      if (model.inflight(qps[i]) != 20)
+        fail($sformatf("case limit_lowered_resends setup: qp %0d has %0d packets in flight, expected 20", qps[i], model.inflight(qps[i])));
+    reg_write(REG_INFLIGHT_LIMIT, 32'd2);
+    resent = model.retransmits_seen;
+    foreach (qps[i])
+      schedule_event(qps[i], FLAVOR_TIMEOUT, 0, 0);
+    cycles(300);
+    foreach (qps[i]) begin
+      hold_acks[qps[i]] = 0;
+      schedule_event(qps[i], FLAVOR_ACK, (model.oldest_psn[qps[i]] + 1) & PSN_MASK, 0);
+    end
+    drain(6000, "case limit_lowered_resends");
+    $display("case limit_lowered_resends: %0d of 340 packets sent again, %0d core cycles", model.retransmits_seen - resent, cycle - start);
+    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
+  endtask
+
   task automatic test_limit();
     max_cycles = 60000;
     reg_write(REG_INFLIGHT_LIMIT, 32'd8);
@@ -3448,6 +3526,7 @@
     at_limit_doorbell();
     at_limit_window();
     limit_rearm();
+    limit_lowered_resends();
     check_counters("limit");
   endtask
 
@@ -3524,6 +3603,119 @@
     check_counters("overflow end");
   endtask
 
+  // In six rounds a timeout and two NAKs rewind three queue pairs about
+  // twenty cycles apart, so that a rewind is applied while resends of another
+  // queue pair move under back-pressure. Then NAKs and timeouts that rewind
+  // nothing and a retire must leave REWINDS as it is.
+  task automatic gobackn_counts();
+    int qps[4];
+    bit taken[3];
+    int rewinds;
+    int resends;
+    int drops;
+    int start;
+    int begin_cycle;
+    logic [31:0] value;
+    logic [31:0] first_resends;
+    logic [31:0] first_rewinds;
+    logic [31:0] first_drops;
+    begin_cycle = cycle;
+    for (int i = 0; i < 4; i++) begin
+      qps[i] = spread_qp(2600 + i);
+      new_qp(qps[i]);
+      directed[qps[i]] = 1;
+      hold_acks[qps[i]] = 1;
+    end
+    reg_read(REG_RESENDS_SENT, first_resends);
+    reg_read(REG_REWINDS, first_rewinds);
+    reg_read(REG_EVENTS_DROPPED, first_drops);
+    rewinds = 0;
+    resends = 0;
+    descriptor_ready_rate = 75;
+
+    for (int round = 0; round < 6; round++) begin
+      for (int i = 0; i < 3; i++)
+        post(qps[i], 12);
+      start = cycle;
+      while (model.inflight(qps[0]) + model.inflight(qps[1]) + model.inflight(qps[2]) != 36 && cycle - start < 3000)
+        cycles(1);
+      if (model.inflight(qps[0]) + model.inflight(qps[1]) + model.inflight(qps[2]) != 36)
+        fail($sformatf("case gobackn_counts: round %0d has %0d, %0d and %0d packets in flight, not 12 each", round,
+                       model.inflight(qps[0]), model.inflight(qps[1]), model.inflight(qps[2])));
+
+      // an ACK of round + 1 packets ahead of the timeout
+      schedule_event(qps[1], FLAVOR_ACK, (model.oldest_psn[qps[1]] + round) & PSN_MASK, 0);
+      schedule_event(qps[1], FLAVOR_TIMEOUT, 0, 2);
+      schedule_event(qps[0], FLAVOR_NAK, 0, 20 + round);
+      schedule_event(qps[2], FLAVOR_NAK, 0, 42 + round);
+
+      // each rewind resends the packets from its PSN to the next PSN
+      taken = '{0, 0, 0};
+      start = cycle;
+      while (!(taken[0] && taken[1] && taken[2] && model.credits[qps[0]] + model.credits[qps[1]] + model.credits[qps[2]] == 0 &&
+               !model.rewind_pending[qps[0]] && !model.rewind_pending[qps[1]] && !model.rewind_pending[qps[2]]) &&
+             cycle - start < 3000) begin
+        cycles(1);
+        for (int i = 0; i < 3; i++)
+          if (!taken[i] && model.rewind_pending[qps[i]]) begin
+            taken[i] = 1;
+            rewinds++;
+            resends += psn_distance(model.next_psn[qps[i]], model.rewind_psn[qps[i]]);
+          end
+      end
+      if (!(taken[0] && taken[1] && taken[2]))
+        fail($sformatf("case gobackn_counts: round %0d rewound only %0d%0d%0d of the three queue pairs", round,
+                       taken[0], taken[1], taken[2]));
+      for (int i = 0; i < 3; i++) begin
+        ack_all(qps[i]);
+        wait_quiet(qps[i], 2000, "case gobackn_counts");
+      end
+    end
+    descriptor_ready_rate = 100;
+    gobackn_counters("case gobackn_counts, rewinds");
+    reg_expect(REG_REWINDS, first_rewinds + 32'(rewinds), "case gobackn_counts: REWINDS after the rounds");
+    reg_expect(REG_RESENDS_SENT, first_resends + 32'(resends), "case gobackn_counts: RESENDS_SENT after the rounds");
+
+    // NAKs that are not outstanding while packets are in flight, timeouts
+    // with nothing in flight and both kinds for a queue pair not cached
+    post(qps[3], 4);
+    start = cycle;
+    while (model.inflight(qps[3]) != 4 && cycle - start < 2000)
+      cycles(1);
+    schedule_event(qps[3], FLAVOR_FUTURE_NAK, 0, 0);
+    schedule_event(qps[3], FLAVOR_STALE_NAK, 0, 0);
+    schedule_event(qps[1], FLAVOR_IDLE_TIMEOUT, 0, 0);
+    schedule_event(qps[2], FLAVOR_IDLE_TIMEOUT, 0, 0);
+    schedule_raw_drop(make_event(3010, 1, 5), 0);
+    schedule_raw_drop(make_event(3010, 2, 0), 0);
+    drops = 6;
+    start = cycle;
+    while (scheduled_events[qps[3]] != 0 && cycle - start < 2000)
+      cycles(1);
+    ack_all(qps[3]);
+    wait_quiet(qps[3], 2000, "case gobackn_counts");
+    start = cycle;
+    do begin
+      cycles(20);
+      reg_read(REG_EVENTS_DROPPED, value);
+    end while (value != first_drops + 32'(drops) && cycle - start < 2000);
+    if (value != first_drops + 32'(drops))
+      fail($sformatf("case gobackn_counts: EVENTS_DROPPED went from %0d to %0d, expected %0d more", first_drops, value, drops));
+    reg_expect(REG_REWINDS, first_rewinds + 32'(rewinds), "case gobackn_counts: REWINDS after dropped NAKs and timeouts");
+
+    // a retire passes the bank pipe as a rewind does
+    events_settled(qps[3]);
+    retire_start(qps[3]);
+    retire_wait(qps[3], 2000, "case gobackn_counts");
+    reg_expect(REG_REWINDS, first_rewinds + 32'(rewinds), "case gobackn_counts: REWINDS after a retire");
+    reg_expect(REG_RESENDS_SENT, first_resends + 32'(resends), "case gobackn_counts: RESENDS_SENT at the end");
+    for (int i = 0; i < 4; i++)
+      hold_acks[qps[i]] = 0;
+    check_counters("case gobackn_counts");
+    $display("case gobackn_counts: %0d rewinds, %0d packets sent again, %0d NAKs and timeouts dropped, one retire, %0d core cycles",
+             rewinds, resends, drops, cycle - begin_cycle);
+  endtask
+
   task automatic mixed_traffic(int count, int first);
     add_qps(first, count, 0, 24'hff_ffff);
     doorbell_count_min = 1;
@@ -3553,10 +3745,37 @@
       else if (int'(ahb_result_data[id]) < earlier || int'(ahb_result_data[id]) > model.descriptors_sent)
         fail($sformatf("DESCRIPTORS_SENT read %0d in traffic, outside %0d..%0d", ahb_result_data[id], earlier,
                        model.descriptors_sent));
+      gobackn_counters("in traffic");
       cycles(random_range(20, 200));
     end
   endtask
 
+  // INFLIGHT_LIMIT lowered and raised in traffic, then set back
+  task automatic limit_churn(int length, int base);
+    int start;
+    int writes;
+    int lowered;
+    start = cycle;
+    writes = 0;
+    lowered = 0;
+    while (cycle - start < length) begin
+      int value;
+      cycles(random_range(30, 600));
+      if (chance(10))
+        value = 0;
+      else if (chance(30))
+        value = random_range(1, 4);
+      else
+        value = random_range(1, 2 * base);
+      if ((value == 0 ? 1 : value) < model.read_limit())
+        lowered++;
+      reg_write(REG_INFLIGHT_LIMIT, 32'(value));
+      writes++;
+    end
+    reg_write(REG_INFLIGHT_LIMIT, 32'(base));
+    $display("limit churn: %0d writes of INFLIGHT_LIMIT in traffic, %0d of them lowering it, back to %0d", writes, lowered, base);
+  endtask
+
   // Hits with the packet engine ready in some cycles only. Each cycle in
   // which descriptor_ready is high must still move a descriptor.
   task automatic ready_rate();
@@ -3602,7 +3821,10 @@
     event_gap = 30;
     ahb_gap = 30;
     generate_doorbells = 1;
-    counter_monitor(10000);
+    fork
+      counter_monitor(10000);
+      limit_churn(10000, 64);
+    join
     generate_doorbells = 0;
     drain(30000, "back-pressure");
     check_counters("back-pressure");
@@ -3626,7 +3848,10 @@
     ack_delay_min = 2;
     ack_delay_max = 120;
     generate_doorbells = 1;
-    counter_monitor(10000);
+    fork
+      counter_monitor(10000);
+      limit_churn(10000, 24);
+    join
     generate_doorbells = 0;
     drain(30000, "random");
     check_counters("random");
@@ -4624,6 +4849,15 @@
 
   initial begin
     @(bench_up);
+    if (test_name == "counters") begin
+      test_overflow();
+      gobackn_counts();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(bench_up);
     if (test_name == "backpressure") begin
       test_backpressure();
       finish_run();
@@ -4787,7 +5021,7 @@
 
     start_up();
     if (!(test_name inside {"workload", "latency", "miss", "gobackn", "limit", "overflow", "backpressure", "random",
-                            "core_reset", "fabric_reset", "race", "classes", "retire_heads"})) begin
+                            "core_reset", "fabric_reset", "race", "classes", "retire_heads", "counters"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
