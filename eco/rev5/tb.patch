diff --git a/tb/txsched_tb.sv b/tb/txsched_tb.sv
--- a/tb/txsched_tb.sv
+++ b/tb/txsched_tb.sv
@@ -76,7 +76,16 @@
   wire [31:0] ahb_hrdata;
   wire ahb_hresp;
 
-  assign ahb_hready = ahb_hreadyout;
+  // HREADY as an AHB-Lite multiplexor drives it, from the slave that owns the
+  // data phase. A default slave answers transfers to other slaves at once.
+  logic ahb_data_selected = 1'b0;
+  bit ahb_pins_held = 0;
+
+  always @(posedge clk_fabric)
+    if (ahb_hready)
+      ahb_data_selected <= ahb_hsel;
+
+  assign ahb_hready = ahb_data_selected ? ahb_hreadyout : 1'b1;
 
   txsched dut (
     .clk_core(clk_core),
@@ -748,6 +757,7 @@
         model.refresh(qp);
       end else if (s_fetch_data[13:12] == 2'd1) begin
         fill_item_t item;
+        last_fetch_edge = cycle;
         total_fetches++;
         qp_fetches[qp]++;
         item.due = cycle + random_range(fill_delay_min, fill_delay_max);
@@ -1111,6 +1121,10 @@
       fail("AHB HREADYOUT high after the fabric domain had been in reset for two edges");
     if (fabric_reset_history[1] && !s_hreadyout)
       fabric_reset_seen = 1;
+    if (ahb_pins_held) begin
+      fabric_release_edges = 0;
+      return;
+    end
     if (was_reset || fabric_reset_history[0]) begin
       // a data phase that ended at this edge, before the reset
       if (!was_reset && s_hreadyout && ahb_data_active)
@@ -4396,6 +4410,503 @@
     check_counters("fabric reset");
   endtask
 
+  // A copy of an old fill moves while the refetch of its queue pair is
+  // offered on the fetch link and held there by fetch_ready. The queue pair
+  // sends from its first image and four others of its set evict it. A retire
+  // of one of those frees the way that the refetch takes, so the fetch is
+  // loaded at once instead of waiting behind a write-back.
+  localparam int REFETCH_SET = 52;
+  localparam int REFETCH_FIRST_PSN = 24'h72_0e0e;
+  localparam int REFETCH_PACKETS = 21;
+
+  task automatic fill_before_fetch_moved();
+    int qp;
+    int others[$];
+    int retired;
+    int written_back;
+    int requests;
+    int sent;
+    int waited;
+    int start;
+    logic [255:0] old_fill;
+    logic [31:0] unmatched;
+    logic [31:0] value;
+    string where;
+    where = "case fill_before_fetch_moved";
+    start = cycle;
+    max_cycles = cycle + 12000;
+    reset_core_only(8);
+    core_start(1000);
+    foreach (qp_list[i])
+      queued_count[qp_list[i]] = 0;
+    descriptor_ready_rate = 100;
+    fetch_ready_rate = 100;
+    fill_delay_min = 8;
+    fill_delay_max = 20;
+
+    // first image, every packet acknowledged
+    qp = qp_touched[12'h7f4] ? free_qp(REFETCH_SET) : 12'h7f4;
+    new_qp(qp);
+    directed[qp] = 1;
+    model.set_host_psn(qp, REFETCH_FIRST_PSN);
+    old_fill = model.fill_image(qp);
+    post(qp, REFETCH_PACKETS);
+    drain(3000, {where, ", first image"});
+    written_back = (REFETCH_FIRST_PSN + REFETCH_PACKETS) & PSN_MASK;
+
+    // other queue pairs of the set until its write-back has moved
+    while (model.resident[qp] && others.size() < 8) begin
+      others.push_back(free_qp(REFETCH_SET));
+      new_qp(others[$]);
+      directed[others[$]] = 1;
+      post(others[$], 1);
+      drain(3000, {where, ", eviction"});
+    end
+    if (model.resident[qp] || qp_descriptors[qp] != REFETCH_PACKETS || model.host_next[qp] != written_back) begin
+      fail($sformatf("%s: bench: qp %0d sent %0d of %0d packets and was %s after %0d misses of set %0d (host image psn %06h)",
+                     where, qp, qp_descriptors[qp], REFETCH_PACKETS, model.resident[qp] ? "not evicted" : "evicted",
+                     others.size(), REFETCH_SET, model.host_next[qp]));
+      return;
+    end
+
+    // a retire frees a way of the set
+    retired = -1;
+    foreach (others[i])
+      if (retired < 0 && model.resident[others[i]])
+        retired = others[i];
+    retire_start(retired);
+    retire_wait(retired, 2000, where);
+    clear_error_status();
+
+    // the refetch is offered and held
+    fetch_ready_rate = 0;
+    cycles(2);
+    requests = qp_requests[qp];
+    sent = qp_descriptors[qp];
+    post(qp, 3);
+    waited = 0;
+    while (!(s_fetch_valid && s_fetch_data[13:12] == 2'd1 && int'(s_fetch_data[11:0]) == qp) && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited == 200) begin
+      fail($sformatf("%s: bench: the refetch of qp %0d was not offered on the fetch link", where, qp));
+      fetch_ready_rate = 100;
+      return;
+    end
+
+    // the old fill moves again
+    reg_read(REG_FILLS_UNMATCHED, unmatched);
+    first_descriptor_cycle[qp] = -1;
+    begin
+      fill_item_t item;
+      item.due = cycle;
+      item.image = old_fill;
+      fill_queue.push_back(item);
+    end
+    waited = 0;
+    do begin
+      cycles(1);
+      waited++;
+    end while ((fill_queue.size() != 0 || fill_valid) && waited < 100);
+    if (fill_valid)
+      fail($sformatf("%s: the old fill of qp %0d was not taken from the fill link within 100 cycles", where, qp));
+    cycles(40);
+    if (qp_requests[qp] != requests || !s_fetch_valid)
+      fail($sformatf("%s: bench: the refetch of qp %0d moved or was withdrawn while fetch_ready was low", where, qp));
+    if (qp_descriptors[qp] != sent)
+      fail($sformatf("%s: qp %0d sent %0d descriptors from psn %06h while its refetch waited on the fetch link, so the fill of psn %06h was matched to a fetch that had not moved",
+                     where, qp, qp_descriptors[qp] - sent, first_descriptor_data[qp][39:16], REFETCH_FIRST_PSN));
+    reg_read(REG_FILLS_UNMATCHED, value);
+    if (value != unmatched + 1)
+      fail($sformatf("%s: FILLS_UNMATCHED reads %0d after a fill of qp %0d whose refetch had not moved, expected %0d",
+                     where, value, qp, unmatched + 1));
+    reg_read(REG_ERROR_STATUS, value);
+    if (!value[1])
+      fail($sformatf("%s: ERROR_STATUS reads %h after a fill of qp %0d whose refetch had not moved, bit 1 clear", where, value, qp));
+
+    // the fill of the refetch carries the written-back state
+    fetch_ready_rate = 100;
+    wait_descriptors(qp, sent + 3, 1000);
+    if (first_descriptor_cycle[qp] < 0)
+      fail($sformatf("%s: qp %0d sent nothing after its refetch moved", where, qp));
+    else if (int'(first_descriptor_data[qp][39:16]) != written_back)
+      fail($sformatf("%s: qp %0d went on from psn %06h, expected the written-back psn %06h",
+                     where, qp, first_descriptor_data[qp][39:16], written_back));
+    drain(3000, where);
+    check_counters(where);
+    clear_error_status();
+    $display("%s: qp %0d evicted after %0d misses of set %0d, qp %0d retired, old fill dropped, %0d core cycles",
+             where, qp, others.size(), REFETCH_SET, retired, cycle - start);
+  endtask
+
+  // The same refetch with the old fill moving at the edge at which the
+  // request moves (the Misses, fills and parked doorbells rule: a context
+  // DMA cannot answer a request at the edge at which it takes it, so that
+  // fill matches nothing). The fill of the refetch is held back 200 cycles so
+  // that the drop is seen before it comes.
+  localparam int EDGE_FILL_SET = 20;
+  localparam int EDGE_FILL_FIRST_PSN = 24'h52_f079;
+  localparam int EDGE_FILL_PACKETS = 21;
+  int last_fetch_edge;
+
+  task automatic fill_at_fetch_edge();
+    int qp;
+    int others[$];
+    int retired;
+    int written_back;
+    int requests;
+    int sent;
+    int waited;
+    int start;
+    logic [255:0] old_fill;
+    logic [31:0] unmatched;
+    logic [31:0] value;
+    string where;
+    where = "case fill_at_fetch_edge";
+    start = cycle;
+    max_cycles = cycle + 12000;
+    reset_core_only(8);
+    core_start(1000);
+    foreach (qp_list[i])
+      queued_count[qp_list[i]] = 0;
+    descriptor_ready_rate = 100;
+    fetch_ready_rate = 100;
+    fill_delay_min = 8;
+    fill_delay_max = 20;
+
+    // first image, every packet acknowledged
+    qp = qp_touched[12'h7d4] ? free_qp(EDGE_FILL_SET) : 12'h7d4;
+    new_qp(qp);
+    directed[qp] = 1;
+    model.set_host_psn(qp, EDGE_FILL_FIRST_PSN);
+    old_fill = model.fill_image(qp);
+    post(qp, EDGE_FILL_PACKETS);
+    drain(3000, {where, ", first image"});
+    written_back = (EDGE_FILL_FIRST_PSN + EDGE_FILL_PACKETS) & PSN_MASK;
+
+    // other queue pairs of the set until its write-back has moved
+    while (model.resident[qp] && others.size() < 8) begin
+      others.push_back(free_qp(EDGE_FILL_SET));
+      new_qp(others[$]);
+      directed[others[$]] = 1;
+      post(others[$], 1);
+      drain(3000, {where, ", eviction"});
+    end
+    if (model.resident[qp] || qp_descriptors[qp] != EDGE_FILL_PACKETS || model.host_next[qp] != written_back) begin
+      fail($sformatf("%s: bench: qp %0d sent %0d of %0d packets and was %s after %0d misses of set %0d (host image psn %06h)",
+                     where, qp, qp_descriptors[qp], EDGE_FILL_PACKETS, model.resident[qp] ? "not evicted" : "evicted",
+                     others.size(), EDGE_FILL_SET, model.host_next[qp]));
+      return;
+    end
+
+    // a retire frees a way of the set
+    retired = -1;
+    foreach (others[i])
+      if (retired < 0 && model.resident[others[i]])
+        retired = others[i];
+    retire_start(retired);
+    retire_wait(retired, 2000, where);
+    clear_error_status();
+
+    // the refetch is offered and held
+    fetch_ready_rate = 0;
+    cycles(2);
+    requests = qp_requests[qp];
+    sent = qp_descriptors[qp];
+    post(qp, 3);
+    waited = 0;
+    while (!(s_fetch_valid && s_fetch_data[13:12] == 2'd1 && int'(s_fetch_data[11:0]) == qp) && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited == 200) begin
+      fail($sformatf("%s: bench: the refetch of qp %0d was not offered on the fetch link", where, qp));
+      fetch_ready_rate = 100;
+      return;
+    end
+    reg_read(REG_FILLS_UNMATCHED, unmatched);
+    if (qp_requests[qp] != requests || !s_fetch_valid) begin
+      fail($sformatf("%s: bench: the refetch of qp %0d moved or was withdrawn while fetch_ready was low", where, qp));
+      fetch_ready_rate = 100;
+      return;
+    end
+
+    // the old fill and the request are driven for the same edge
+    first_descriptor_cycle[qp] = -1;
+    fill_delay_min = 200;
+    fill_delay_max = 200;
+    begin
+      fill_item_t item;
+      item.due = cycle;
+      item.image = old_fill;
+      fill_queue.push_back(item);
+    end
+    fetch_ready_rate = 100;
+    waited = 0;
+    do begin
+      cycles(1);
+      waited++;
+    end while ((fill_queue.size() != 0 || fill_valid || qp_requests[qp] == requests) && waited < 100);
+    cycles(1);
+    if (qp_requests[qp] != requests + 1 || last_fill_edge != last_fetch_edge) begin
+      fail($sformatf("%s: bench: the old fill of qp %0d moved at edge %0d and its refetch at edge %0d (%0d requests), not at one edge",
+                     where, qp, last_fill_edge, last_fetch_edge, qp_requests[qp] - requests));
+      fill_delay_min = 8;
+      fill_delay_max = 20;
+      return;
+    end
+    cycles(40);
+    if (qp_descriptors[qp] != sent)
+      fail($sformatf("%s: qp %0d sent %0d descriptors from psn %06h before the fill of its refetch, so the fill of psn %06h that moved at the edge of the request (%0d) was matched to it",
+                     where, qp, qp_descriptors[qp] - sent, first_descriptor_data[qp][39:16], EDGE_FILL_FIRST_PSN, last_fetch_edge));
+    reg_read(REG_FILLS_UNMATCHED, value);
+    if (value != unmatched + 1)
+      fail($sformatf("%s: FILLS_UNMATCHED reads %0d after a fill of qp %0d that moved at the edge of its refetch, expected %0d",
+                     where, value, qp, unmatched + 1));
+    reg_read(REG_ERROR_STATUS, value);
+    if (!value[1])
+      fail($sformatf("%s: ERROR_STATUS reads %h after a fill of qp %0d that moved at the edge of its refetch, bit 1 clear", where, value, qp));
+
+    // the fill of the refetch carries the written-back state
+    wait_descriptors(qp, sent + 3, 1000);
+    fill_delay_min = 8;
+    fill_delay_max = 20;
+    if (first_descriptor_cycle[qp] < 0)
+      fail($sformatf("%s: qp %0d sent nothing after the fill of its refetch", where, qp));
+    else if (int'(first_descriptor_data[qp][39:16]) != written_back)
+      fail($sformatf("%s: qp %0d went on from psn %06h, expected the written-back psn %06h",
+                     where, qp, first_descriptor_data[qp][39:16], written_back));
+    drain(3000, where);
+    check_counters(where);
+    clear_error_status();
+    $display("%s: qp %0d evicted after %0d misses of set %0d, qp %0d retired, old fill moved with the refetch at edge %0d and dropped, %0d core cycles",
+             where, qp, others.size(), EDGE_FILL_SET, retired, last_fetch_edge, cycle - start);
+  endtask
+
+  // Directed AHB cases drive the pins at falling edges of clk_fabric, from
+  // an edge at which the bench master is idle.
+  task automatic ahb_pins_take();
+    @(posedge clk_fabric);
+    while (ahb_queue.size() != 0 || ahb_address_active || ahb_data_active)
+      @(posedge clk_fabric);
+    ahb_pins_held = 1;
+  endtask
+
+  task automatic ahb_pins_release();
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge clk_fabric);
+      waited++;
+    end while (!ahb_hreadyout && waited < 40);
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 0;
+    @(negedge clk_fabric);
+    @(posedge clk_fabric);
+    ahb_pins_held = 0;
+  endtask
+
+  task automatic ahb_pins_nonseq(bit write, logic [11:0] address);
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = address;
+    ahb_hwrite = write;
+    ahb_hsize = 3'd2;
+  endtask
+
+  // The master takes the fabric reset with the block. The address phase of
+  // a write is taken at edge A, and the port falls the given time after A,
+  // at which the master drives IDLE and its reset value on HWDATA.
+  localparam logic [31:0] MASTER_RESET_DATA = 32'h0000_1eff;
+
+  task automatic master_reset_write(logic [11:0] address, logic [31:0] data, real fall, output logic [31:0] after);
+    ahb_pins_take();
+    @(negedge clk_fabric);
+    if (!ahb_hready || !ahb_hreadyout)
+      fail("case master_reset_write: bench: bus not idle when the write was started");
+    ahb_pins_nonseq(1, address);
+    @(posedge clk_fabric);
+    if (fall > FABRIC_PERIOD / 2.0) begin
+      @(negedge clk_fabric);
+      ahb_hsel = 0;
+      ahb_htrans = 2'b00;
+      ahb_hwdata = data;
+      #(fall - FABRIC_PERIOD / 2.0);
+    end else begin
+      #(fall);
+    end
+    rst_fabric_n = 0;
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 0;
+    ahb_hwdata = MASTER_RESET_DATA;
+    repeat (4) @(posedge clk_fabric);
+    #(cycle_offset(FABRIC_PERIOD));
+    rst_fabric_n = 1;
+    ahb_pins_release();
+    reg_read(address, after);
+  endtask
+
+  // The block's fabric domain alone is in reset while the fabric runs. After
+  // an IDLE to another slave HREADY is high, so the bus takes the address
+  // phase at edge entry_edges + 1 after the first falling edge that shows
+  // HREADYOUT low. The port rises between edges entry_edges + rise and
+  // entry_edges + rise + 1, so the synchronizer releases the domain rise + 1
+  // edges after the address phase.
+  task automatic access_in_fabric_reset(bit write, int entry_edges, int rise, logic [31:0] data,
+                                        output bit error, output bit error_shape, output logic [31:0] rdata,
+                                        output int waits);
+    int edges_to_rise;
+    bit waited_error;
+    ahb_pins_take();
+    @(negedge clk_fabric);
+    @(posedge clk_fabric);
+    #(cycle_offset(FABRIC_PERIOD));
+    rst_fabric_n = 0;
+    waits = 0;
+    do begin
+      @(negedge clk_fabric);
+      waits++;
+    end while (ahb_hreadyout && waits < 8);
+    edges_to_rise = entry_edges + rise;
+    fork
+      begin
+        repeat (edges_to_rise) @(posedge clk_fabric);
+        #(cycle_offset(FABRIC_PERIOD));
+        rst_fabric_n = 1;
+      end
+    join_none
+    repeat (entry_edges) @(negedge clk_fabric);
+    if (!ahb_hready || ahb_hreadyout)
+      fail($sformatf("case reset_alone_access: bench: HREADY %0d and HREADYOUT %0d when the transfer was started in the fabric reset",
+                     ahb_hready, ahb_hreadyout));
+    ahb_pins_nonseq(write, REG_INFLIGHT_LIMIT);
+    @(negedge clk_fabric);
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = write ? data : 32'(random_word());
+
+    // data phase
+    waits = 0;
+    waited_error = 0;
+    while (!ahb_hready && waits < 200) begin
+      waited_error = ahb_hresp;
+      @(negedge clk_fabric);
+      waits++;
+    end
+    error = ahb_hresp;
+    error_shape = waits != 0 && waited_error;
+    rdata = ahb_hrdata;
+    wait (rst_fabric_n);
+    ahb_pins_release();
+  endtask
+
+  // the first failure of a kind and the count of its failures
+  task automatic note_bad(ref int bad[4], ref string first_bad[4], input int kind, input string text);
+    if (bad[kind] == 0)
+      first_bad[kind] = text;
+    bad[kind]++;
+  endtask
+
+  // Accesses around a fabric reset: with the master reset as well (writes
+  // to INFLIGHT_LIMIT and CONTROL), and with the block alone in reset
+  // (writes and reads of INFLIGHT_LIMIT).
+  task automatic fabric_reset_ahb();
+    real falls[5];
+    int bad[4];
+    int trials[4];
+    string first_bad[4];
+    string kinds[4];
+    logic [31:0] old_limit;
+    logic [31:0] control;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    bit error;
+    bit error_shape;
+    int waits;
+    int entry_edges;
+    int rise;
+    int performed;
+    int errors_seen;
+    int start;
+    start = cycle;
+    max_cycles = cycle + 20000;
+    old_limit = 32'(model.read_limit());
+    control = model.read_control();
+    falls = '{0.3, 1.6, 2.4, 0.9, 2.0};
+    kinds = '{"case master_reset_write", "case master_reset_write", "case reset_alone_access", "case reset_alone_access"};
+    bad = '{0, 0, 0, 0};
+    trials = '{0, 0, 0, 0};
+    performed = 0;
+    errors_seen = 0;
+
+    // master reset with the port
+    for (int i = 0; i < 5; i++) begin
+      int kind;
+      kind = i < 3 ? 0 : 1;
+      trials[kind]++;
+      if (kind == 0) begin
+        reg_write(REG_INFLIGHT_LIMIT, old_limit);
+        master_reset_write(REG_INFLIGHT_LIMIT, 32'h100, falls[i], value);
+        if (value != old_limit && value != 32'h100)
+          note_bad(bad, first_bad, kind, $sformatf("INFLIGHT_LIMIT reads %h after a write of 00000100 whose address phase was taken %0.3f ns before rst_fabric_n fell, the master then driving IDLE and HWDATA %h in its reset, expected the old %h or 00000100",
+                                      value, falls[i], MASTER_RESET_DATA, old_limit));
+      end else begin
+        master_reset_write(REG_CONTROL, control, falls[i], value);
+        if (value != control)
+          note_bad(bad, first_bad, kind, $sformatf("CONTROL reads %h after a write of %h whose address phase was taken %0.3f ns before rst_fabric_n fell, the master then driving IDLE and HWDATA %h in its reset, expected %h",
+                                      value, control, falls[i], MASTER_RESET_DATA, control));
+        reg_write(REG_CONTROL, control);
+      end
+    end
+
+    // block alone in reset
+    for (int i = 0; i < 16; i++) begin
+      int kind;
+      string what;
+      kind = i < 12 ? 2 : 3;
+      entry_edges = kind == 2 ? 2 + i % 4 : 2 + i % 3;
+      rise = kind == 2 ? i / 4 - 1 : i % 3 - 1;
+      trials[kind]++;
+      reg_write(REG_INFLIGHT_LIMIT, old_limit);
+      access_in_fabric_reset(kind == 2, entry_edges, rise, 32'h200, error, error_shape, rdata, waits);
+      reg_read(REG_INFLIGHT_LIMIT, value);
+      what = $sformatf("%s, address phase taken %0d fabric edges after the block alone entered its fabric reset and %0d before it left it, %s",
+                       kind == 2 ? "write of 00000200 to INFLIGHT_LIMIT" : "read of INFLIGHT_LIMIT", entry_edges + 1, rise + 1,
+                       waits >= 200 ? "still in its data phase after 200 wait states" :
+                       $sformatf("ended after %0d wait states with %s", waits, error ? "ERROR" : "OKAY"));
+      if (waits >= 200) begin
+        note_bad(bad, first_bad, kind, what);
+        continue;
+      end
+      if (error)
+        errors_seen++;
+      else if (kind == 2 && value == 32'h200)
+        performed++;
+      if (error && !error_shape) begin
+        note_bad(bad, first_bad, kind, {what, " without its first cycle (HRESP high, HREADYOUT low)"});
+      end else if (kind == 2 && !error && value != 32'h200) begin
+        note_bad(bad, first_bad, kind, $sformatf("%s, but INFLIGHT_LIMIT reads %h after it", what, value));
+      end else if (kind == 2 && error && value != old_limit) begin
+        note_bad(bad, first_bad, kind, $sformatf("%s, but INFLIGHT_LIMIT reads %h after it, not the old %h", what, value, old_limit));
+      end else if (kind == 3 && (!error && rdata != old_limit || value != old_limit)) begin
+        note_bad(bad, first_bad, kind, $sformatf("%s and data %h, the register holds %h and reads %h after it", what, rdata, old_limit, value));
+      end
+    end
+    reg_write(REG_INFLIGHT_LIMIT, old_limit);
+
+    for (int kind = 0; kind < 4; kind++)
+      if (bad[kind] != 0)
+        fail($sformatf("%s: %s (%0d of %0d trials)", kinds[kind], first_bad[kind], bad[kind], trials[kind]));
+    check_counters("case reset_alone_access");
+    $display("case master_reset_write: %0d writes cut by a fabric reset of master and block, %0d left a value the master never wrote",
+             trials[0] + trials[1], bad[0] + bad[1]);
+    $display("case reset_alone_access: %0d of 12 writes performed with OKAY, %0d of 16 accesses ended with ERROR, %0d core cycles",
+             performed, errors_seen, cycle - start);
+  endtask
+
   // The second doorbell of a queue pair at allowance 1 and credits 1 lands
   // around the pick. By the stage list the pick comes 7 cycles after the first
   // doorbell and the credit add 4 cycles after the second, so they meet when
@@ -4962,6 +5473,244 @@
     check_counters("classes");
   endtask
 
+  // class of every descriptor beat while a turn case watches
+  bit turn_watch;
+  int turn_classes[$];
+
+  always @(posedge clk_core)
+    if (turn_watch && descriptor_valid && descriptor_ready)
+      turn_classes.push_back(int'(descriptor_data[14:12]));
+
+  function automatic string class_text(int first, int count);
+    string text;
+    text = "";
+    for (int i = first; i < first + count && i < turn_classes.size(); i++)
+      text = $sformatf("%s %0d", text, turn_classes[i]);
+    return text;
+  endfunction
+
+  // two queue pairs of each class, one in each bank, resident and holding their ACKs
+  task automatic turn_qps(int first, int class_low, int class_high, ref int qps[4]);
+    for (int i = 0; i < 4; i++) begin
+      qps[i] = spread_qp(first + i);
+      new_qp(qps[i]);
+      qp_class_of[qps[i]] = i < 2 ? class_low : class_high;
+      directed[qps[i]] = 1;
+      post(qps[i], 1);
+    end
+    drain(4000, "class turns set-up");
+    foreach (qps[i])
+      hold_acks[qps[i]] = 1;
+  endtask
+
+  task automatic turn_release(int qps[4], string where);
+    foreach (qps[i]) begin
+      if (model.credits[qps[i]] == 0)
+        fail($sformatf("%s: qp %0d ran out of credits before the case ended", where, qps[i]));
+      hold_acks[qps[i]] = 0;
+      ack_all(qps[i]);
+    end
+    descriptor_ready_rate = 100;
+    drain(6000, where);
+  endtask
+
+  task automatic quanta_write(int class_low, int quantum_low, int class_high, int quantum_high);
+    for (int c = 0; c < 8; c++)
+      reg_write(REG_QUANTUM0 + 12'(4 * c), c == class_low ? 32'(quantum_low) : c == class_high ? 32'(quantum_high) : 32'd8);
+  endtask
+
+  // Classes 1 and 5 at quantum 1 take alternate packets from the first pick
+  // after the pause, since a turn cannot be more than its quantum.
+  task automatic turns_after_pause();
+    int qps[4];
+    int start;
+    int repeats;
+    quanta_write(1, 1, 5, 1);
+    reg_write(REG_INFLIGHT_LIMIT, 32'hffff);
+    turn_qps(2460, 1, 5, qps);
+    reg_write(REG_CONTROL, 32'h3);
+    foreach (qps[i])
+      post(qps[i], 240);
+    wait_doorbells_taken(40);
+    turn_classes.delete();
+    turn_watch = 1;
+    reg_write(REG_CONTROL, 32'h2);
+    start = cycle;
+    while (turn_classes.size() < 40 && cycle - start < 400)
+      cycles(1);
+    turn_watch = 0;
+    repeats = 0;
+    for (int i = 1; i < turn_classes.size() && i < 40; i++)
+      if (turn_classes[i] == turn_classes[i - 1] || !(turn_classes[i] inside {1, 5}))
+        repeats++;
+    $display("case turns_after_pause: classes of the first 24 descriptors:%s", class_text(0, 24));
+    if (turn_classes.size() < 40)
+      fail($sformatf("case turns_after_pause: %0d descriptors in 400 cycles after the pause ended", turn_classes.size()));
+    else if (repeats != 0 || !(turn_classes[0] inside {1, 5}))
+      fail($sformatf("case turns_after_pause: classes 1 and 5 at quantum 1 must alternate after the pause, %0d of 39 descriptors repeat the class before them (first 24:%s)",
+                     repeats, class_text(0, 24)));
+    turn_release(qps, "case turns_after_pause");
+  endtask
+
+  // Classes 2 and 4 at quanta 1 and 7 with descriptor_ready high in half of
+  // the cycles. The window opens and closes in the middle of a turn, so the
+  // first and last runs of one class are parts of turns and are not judged.
+  // Every other run must be exactly its class's quantum.
+  task automatic turns_under_backpressure();
+    int qps[4];
+    int quantum[8];
+    int lengths[8][24];
+    int wrong[8];
+    int judged[8];
+    int runs;
+    int first;
+    quanta_write(2, 1, 4, 7);
+    quantum = '{8, 8, 1, 8, 7, 8, 8, 8};
+    reg_write(REG_INFLIGHT_LIMIT, 32'hffff);
+    turn_qps(2464, 2, 4, qps);
+    descriptor_ready_rate = 50;
+    foreach (qps[i])
+      post(qps[i], i < 2 ? 200 : 500);
+    wait_doorbells_taken(60);
+    turn_classes.delete();
+    turn_watch = 1;
+    cycles(1600);
+    turn_watch = 0;
+
+    runs = 0;
+    wrong = '{default: 0};
+    judged = '{default: 0};
+    foreach (lengths[c, n])
+      lengths[c][n] = 0;
+    first = 0;
+    for (int i = 1; i <= turn_classes.size(); i++) begin
+      if (i < turn_classes.size() && turn_classes[i] == turn_classes[first])
+        continue;
+      if (!(turn_classes[first] inside {2, 4}))
+        wrong[turn_classes[first]]++;
+      else if (first != 0 && i != turn_classes.size()) begin
+        runs++;
+        judged[turn_classes[first]]++;
+        lengths[turn_classes[first]][i - first < 23 ? i - first : 23]++;
+        if (i - first != quantum[turn_classes[first]])
+          wrong[turn_classes[first]]++;
+      end
+      first = i;
+    end
+    $display("case turns_under_backpressure: %0d descriptors in 1600 cycles, %0d turns judged", turn_classes.size(), runs);
+    for (int c = 0; c < 8; c++) begin
+      string text;
+      if (wrong[c] == 0)
+        continue;
+      text = "";
+      for (int n = 1; n < 24; n++)
+        if (lengths[c][n] != 0)
+          text = $sformatf("%s%s%0d (%0d turns)", text, text == "" ? "" : ", ", n, lengths[c][n]);
+      if (!(c inside {2, 4}))
+        fail($sformatf("case turns_under_backpressure: %0d runs of class %0d, which has no queue pair", wrong[c], c));
+      else
+        fail($sformatf("case turns_under_backpressure: %0d of %0d turns of class %0d differ from QUANTUM%0d = %0d, lengths seen %s",
+                       wrong[c], judged[c], c, c, quantum[c], text));
+    end
+    if (runs < 100)
+      fail($sformatf("case turns_under_backpressure: only %0d turns judged", runs));
+    turn_release(qps, "case turns_under_backpressure");
+  endtask
+
+  task automatic class_turns();
+    int start;
+    start = cycle;
+    max_cycles = cycle + 12000;
+    turns_after_pause();
+    turns_under_backpressure();
+    quanta_write(0, 8, 0, 8);
+    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
+    check_counters("class turns");
+    $display("case class_turns: %0d core cycles", cycle - start);
+  endtask
+
+  // Four queue pairs of bank 0 stream one packet per cycle and bank 1 has
+  // nothing ready. A bank 0 queue pair with packets in flight, no credits
+  // and no entry takes three ACKs. Each ACK waits for the busy bank and must
+  // cost exactly one descriptor slot.
+  task automatic ack_beside_busy_bank();
+    int streamers[$];
+    int acked;
+    int start;
+    int wait_from;
+    bit placed;
+    start = cycle;
+    max_cycles = cycle + 8000;
+    reg_write(REG_INFLIGHT_LIMIT, 32'd1000);
+    descriptor_ready_rate = 100;
+    for (int i = 0; i < 4; i++) begin
+      streamers.push_back(free_qp(16 + 2 * i));
+      new_qp(streamers[i]);
+      post(streamers[i], 1);
+    end
+    acked = free_qp(24);
+    new_qp(acked);
+    post(acked, 1);
+    drain(4000, "case ack_beside_busy_bank, set-up");
+
+    // ten packets in flight, no credits and no entry
+    hold_acks[acked] = 1;
+    post(acked, 10);
+    wait_descriptors(acked, qp_descriptors[acked] + 10, 400);
+    cycles(20);
+    if (model.inflight(acked) != 10 || model.credits[acked] != 0)
+      fail($sformatf("case ack_beside_busy_bank: qp %0d has %0d in flight and %0d credits, expected 10 and 0",
+                     acked, model.inflight(acked), model.credits[acked]));
+
+    foreach (streamers[i]) begin
+      hold_acks[streamers[i]] = 1;
+      post(streamers[i], 100);
+    end
+    wait_doorbells_taken(40);
+
+    // three ACKs of the two oldest packets, 60 cycles apart
+    lost_slots.delete();
+    event_moves.delete();
+    slot_watch = 1;
+    beat_watch = 1;
+    for (int k = 0; k < 3; k++) begin
+      schedule_event(acked, FLAVOR_ACK, (model.oldest_psn[acked] + 1) & PSN_MASK, 0);
+      wait_from = cycle;
+      while (event_moves.size() <= k && cycle - wait_from < 200)
+        cycles(1);
+      cycles(60);
+    end
+    slot_watch = 0;
+    beat_watch = 0;
+
+    foreach (streamers[i])
+      if (model.credits[streamers[i]] == 0)
+        fail($sformatf("case ack_beside_busy_bank: streamer qp %0d ran dry before the ACKs ended", streamers[i]));
+    placed = lost_slots.size() == 3 && event_moves.size() == 3;
+    for (int k = 0; k < 3 && placed; k++)
+      if (lost_slots[k] <= event_moves[k] || (k < 2 && lost_slots[k] >= event_moves[k + 1]))
+        placed = 0;
+    $display("case ack_beside_busy_bank: qp %0d, ACK beats at cycles%s, descriptor slots lost at cycles%s",
+             acked, cycle_list(event_moves), cycle_list(lost_slots));
+    if (event_moves.size() != 3 || model.inflight(acked) != 4)
+      fail($sformatf("case ack_beside_busy_bank: %0d of 3 ACKs moved and qp %0d has %0d in flight, expected 4",
+                     event_moves.size(), acked, model.inflight(acked)));
+    else if (!placed)
+      fail($sformatf("case ack_beside_busy_bank: %0d descriptor slots lost for 3 ACKs that wait for the busy bank 0, expected one after each ACK (ACK beats at cycles%s, slots lost at cycles%s)",
+                     lost_slots.size(), cycle_list(event_moves), cycle_list(lost_slots)));
+
+    hold_acks[acked] = 0;
+    ack_all(acked);
+    foreach (streamers[i]) begin
+      hold_acks[streamers[i]] = 0;
+      ack_all(streamers[i]);
+    end
+    drain(4000, "case ack_beside_busy_bank");
+    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
+    check_counters("case ack_beside_busy_bank");
+    $display("case ack_beside_busy_bank: %0d core cycles", cycle - start);
+  endtask
+
   // register bridge idle for long enough that the next access is isolated
   task automatic ahb_quiet();
     while (ahb_queue.size() != 0 || ahb_address_active || ahb_data_active || fabric_cycle - ahb_last_complete < AHB_ISOLATION)
@@ -6959,6 +7708,7 @@
     @(bench_up);
     if (test_name == "workload") begin
       test_workload();
+      ack_beside_busy_bank();
       finish_run();
     end
   end
@@ -6985,6 +7735,8 @@
   initial begin
     @(miss_done);
     fill_beside_issues();
+    fill_before_fetch_moved();
+    fill_at_fetch_edge();
     finish_run();
   end
 
@@ -7086,6 +7838,7 @@
     @(bench_up);
     if (test_name == "fabric_reset") begin
       test_fabric_reset();
+      fabric_reset_ahb();
       finish_run();
     end
   end
@@ -7102,6 +7855,7 @@
     @(bench_up);
     if (test_name == "classes") begin
       test_classes();
+      class_turns();
       finish_run();
     end
   end
