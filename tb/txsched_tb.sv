module txsched_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txsched_model_pkg::*;

  localparam real FABRIC_PERIOD = 2.5;
  localparam int SWEEP_CYCLES = 64;
  localparam int MAX_ERRORS = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_INFLIGHT_LIMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h010;
  localparam logic [11:0] REG_RETIRE = 12'h018;
  localparam logic [11:0] REG_QUANTUM0 = 12'h020;
  localparam logic [11:0] REG_DOORBELLS_DROPPED = 12'h040;
  localparam logic [11:0] REG_FILLS_UNMATCHED = 12'h044;
  localparam logic [11:0] REG_EVENTS_DROPPED = 12'h048;
  localparam logic [11:0] REG_DESCRIPTORS_SENT = 12'h04c;
  localparam logic [11:0] REG_FETCHES_SENT = 12'h050;
  localparam logic [11:0] REG_WRITEBACKS_SENT = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  // event flavours of the receive engine
  localparam int FLAVOR_ACK = 0;
  localparam int FLAVOR_NAK = 1;
  localparam int FLAVOR_TIMEOUT = 2;
  localparam int FLAVOR_STALE_ACK = 3;
  localparam int FLAVOR_FUTURE_ACK = 4;
  localparam int FLAVOR_STALE_NAK = 5;
  localparam int FLAVOR_FUTURE_NAK = 6;
  localparam int FLAVOR_RESERVED = 7;
  localparam int FLAVOR_IDLE_TIMEOUT = 8;
  localparam int FLAVOR_RAW_DROP = 9;

  // clocks and resets
  real core_period;
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;

  // design ports
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic doorbell_valid;
  logic [63:0] doorbell_data;
  wire doorbell_ready;
  wire fetch_valid;
  wire [63:0] fetch_data;
  logic fetch_ready;
  logic fill_valid;
  logic [255:0] fill_data;
  wire fill_ready;
  logic ack_valid;
  logic [47:0] ack_data;
  wire ack_ready;
  wire descriptor_valid;
  wire [127:0] descriptor_data;
  logic descriptor_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  txsched dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .doorbell_valid(doorbell_valid),
    .doorbell_data(doorbell_data),
    .doorbell_ready(doorbell_ready),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_ready(fetch_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
    .descriptor_valid(descriptor_valid),
    .descriptor_data(descriptor_data),
    .descriptor_ready(descriptor_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  txsched_model model;

  string test_name;
  bit verbose;
  int seed;
  logic [63:0] random_state = 64'h0;
  logic [31:0] traffic_checksum = 32'h0;
  int cycle;
  int max_cycles;
  int errors;
  bit finished;
  int total_fetches;
  int total_writebacks;

  // run control
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("summary: test %s, %0d core cycles, %0d posted, %0d descriptors, %0d rewinds, %0d retransmits, %0d fetches, %0d write-backs",
             test_name, cycle, model.posted_total, model.issued_total, model.rewinds_seen, model.retransmits_seen,
             total_fetches, total_writebacks);
    $display("seed %0d, traffic checksum %08h", seed, traffic_checksum);
    $display("static fields checked: %0d descriptors (%0d retransmits), %0d of lines filled again (%0d retransmits), %0d of changed images (%0d retransmits)",
             model.static_checked, model.static_retransmits, model.static_refetched, model.static_refetched_retransmits,
             model.static_new_image, model.static_new_image_retransmits);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR core cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // bench random stream
  // Every process draws from this one generator, seeded by +seed. $urandom
  // is not used because simulators differ in whether $urandom(seed) reaches
  // the stream of any process other than the caller.
  function automatic logic [31:0] random_word();
    logic [63:0] mix;
    random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
    mix = random_state;
    mix = (mix ^ (mix >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mix = (mix ^ (mix >> 27)) * 64'h94d0_49bb_1331_11eb;
    mix = mix ^ (mix >> 31);
    return mix[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // checksum of every beat that moves, which tells runs of different seeds apart
  function automatic void traffic_add(int link, logic [255:0] beat);
    logic [31:0] fold;
    fold = 32'(link);
    for (int i = 0; i < 8; i++)
      fold = (fold ^ beat[32*i +: 32]) * 32'h0100_0193;
    traffic_checksum = {traffic_checksum[26:0], traffic_checksum[31:27]} ^ fold;
  endfunction

  // clocks
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.2;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 0;
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // traffic knobs, set by the tests
  bit generate_doorbells;
  int doorbell_rate;
  int doorbell_gap;
  int doorbell_count_min;
  int doorbell_count_max;
  int doorbell_target;
  int doorbell_zero;
  int fill_delay_min;
  int fill_delay_max;
  int fill_gap;
  bit fill_hold;
  int fetch_ready_rate;
  int descriptor_ready_rate;
  int ack_every;
  int ack_delay_min;
  int ack_delay_max;
  int nak_rate;
  int timeout_rate;
  int stale_rate;
  bit receive_enable;
  int event_gap;
  int sweep_age;
  bit reset_sources_hold;

  // queue pairs in play
  int qp_list[$];
  bit qp_touched[4096];
  int qp_class_of[4096];
  int queued_count[4096];
  int since_ack[4096];
  int scheduled_events[4096];
  bit rewind_scheduled[4096];
  int last_event_cycle[4096];
  int quiet_until[4096];
  int last_descriptor_cycle[4096];
  int first_descriptor_cycle[4096];
  bit hold_acks[4096];
  bit directed[4096];
  int qp_descriptors[4096];
  int qp_fetches[4096];
  int qp_requests[4096];
  logic [127:0] first_descriptor_data[4096];
  int silent_qps[$];
  int drop_awaited[4096];
  int drops_awaited;
  int drops_seen;
  bit keep_fills;
  int old_fills_taken;
  int fill_stall;

  typedef struct {
    int due;
    int qp;
    int flavor;
    int psn;
    logic [47:0] beat;
  } event_item_t;

  typedef struct {
    int due;
    logic [255:0] image;
  } fill_item_t;

  logic [63:0] doorbell_queue[$];
  event_item_t event_queue[$];
  fill_item_t fill_queue[$];

  int presented_flavor;

  // measurement
  int descriptors_moved;
  int doorbells_moved;
  int latency_qp;
  int latency_start;
  int latency_result;
  int quiet_cycles;
  int pause_check_from;
  int reset_edges;
  int release_edges;
  bit core_in_reset;
  bit checks_enabled;
  int class_count[8];
  int ready_high_cycles;

  // class of one queue pair's descriptors
  int class_watch_qp;
  int class_watch_class;
  int class_watch_wrong;
  int class_watch_retransmits;

  // timing probe of the directed cases
  int probe_qp;
  int probe_doorbell;
  int probe_doorbell_last;
  int probe_fetch;
  int probe_fill;
  int probe_idle;
  int probe_descriptor;
  int probe_descriptors;

  // descriptor slots lost and fills moved while a directed case watches
  bit slot_watch;
  int lost_slots[$];
  int slot_fills[$];
  int slot_fill_qps[$];

  // values sampled at the last falling edge, which the next rising edge sees
  logic s_doorbell_ready;
  logic s_fill_ready;
  logic s_ack_ready;
  logic s_descriptor_valid;
  logic [127:0] s_descriptor_data;
  logic s_fetch_valid;
  logic [63:0] s_fetch_data;
  bit retire_open;
  logic core_port_at_edge;
  int fall_edges;
  bit start_pending;
  bit draining_fills;
  bit held_descriptor;
  logic [127:0] held_descriptor_data;
  bit held_fetch;
  logic [63:0] held_fetch_data;

  function automatic logic [63:0] make_doorbell(int qp, int count);
    logic [63:0] beat;
    beat = {random_word(), random_word()};
    beat[11:0] = 12'(qp);
    beat[14:12] = 3'(qp_class_of[qp]);
    beat[31:16] = 16'(count);
    return beat;
  endfunction

  task automatic touch(int qp);
    if (!qp_touched[qp]) begin
      qp_touched[qp] = 1;
      qp_list.push_back(qp);
    end
  endtask

  task automatic post(int qp, int count);
    touch(qp);
    queued_count[qp] += count;
    doorbell_queue.push_back(make_doorbell(qp, count));
  endtask

  task automatic schedule_event(int qp, int flavor, int psn, int delay);
    event_item_t item;
    item.due = cycle + delay;
    item.qp = qp;
    item.flavor = flavor;
    item.psn = psn;
    item.beat = '0;
    event_queue.push_back(item);
    scheduled_events[qp]++;
    if (flavor == FLAVOR_NAK || flavor == FLAVOR_TIMEOUT)
      rewind_scheduled[qp] = 1;
  endtask

  task automatic schedule_raw_drop(logic [47:0] beat, int delay);
    event_item_t item;
    item.due = cycle + delay;
    item.qp = int'(beat[11:0]);
    item.flavor = FLAVOR_RAW_DROP;
    item.psn = 0;
    item.beat = beat;
    event_queue.push_back(item);
    scheduled_events[item.qp]++;
  endtask

  function automatic logic [47:0] make_event(int qp, int kind, int psn);
    logic [47:0] beat;
    beat = '0;
    beat[11:0] = 12'(qp);
    beat[13:12] = 2'(kind);
    beat[39:16] = 24'(psn);
    return beat;
  endfunction

  function automatic bit event_recent(int qp);
    return cycle < last_event_cycle[qp] + 100 || cycle < quiet_until[qp];
  endfunction

  // decide whether an event may go on the link now, and build its beat
  function automatic bit event_ready_to_send(ref event_item_t item, output bit discard);
    int qp;
    int flight;
    qp = item.qp;
    flight = model.inflight(qp);
    discard = 0;
    if (cycle < quiet_until[qp])
      return 0;
    case (item.flavor)
      FLAVOR_ACK: begin
        if (model.rewind_pending[qp] || !model.outstanding(qp, item.psn)) begin
          discard = 1;
          return 0;
        end
        item.beat = make_event(qp, 0, item.psn);
        return 1;
      end
      FLAVOR_NAK: begin
        if (model.rewind_pending[qp] || flight == 0) begin
          discard = 1;
          return 0;
        end
        item.beat = make_event(qp, 1, (model.oldest_psn[qp] + random_range(0, flight - 1)) & PSN_MASK);
        return 1;
      end
      FLAVOR_TIMEOUT: begin
        if (model.rewind_pending[qp] || flight == 0) begin
          discard = 1;
          return 0;
        end
        item.beat = make_event(qp, 2, random_word());
        return 1;
      end
      FLAVOR_STALE_ACK, FLAVOR_STALE_NAK: begin
        if (event_recent(qp) || model.rewind_pending[qp])
          return 0;
        item.beat = make_event(qp, item.flavor == FLAVOR_STALE_ACK ? 0 : 1,
                               (model.oldest_psn[qp] - random_range(1, 300)) & PSN_MASK);
        return 1;
      end
      FLAVOR_FUTURE_ACK, FLAVOR_FUTURE_NAK: begin
        if (event_recent(qp) || model.rewind_pending[qp])
          return 0;
        item.beat = make_event(qp, item.flavor == FLAVOR_FUTURE_ACK ? 0 : 1,
                               (model.next_psn[qp] + random_range(70000, 8000000)) & PSN_MASK);
        return 1;
      end
      FLAVOR_RESERVED: begin
        if (event_recent(qp))
          return 0;
        item.beat = make_event(qp, 3, random_word());
        return 1;
      end
      FLAVOR_IDLE_TIMEOUT: begin
        if (event_recent(qp))
          return 0;
        if (!model.quiet(qp) || queued_count[qp] != 0 || (doorbell_valid && int'(doorbell_data[11:0]) == qp)) begin
          discard = 1;
          return 0;
        end
        item.beat = make_event(qp, 2, random_word());
        return 1;
      end
      FLAVOR_RAW_DROP: begin
        if (event_recent(qp))
          return 0;
        return 1;
      end
      default: begin
        discard = 1;
        return 0;
      end
    endcase
  endfunction

  function automatic bit flavor_drops(int flavor);
    return flavor >= FLAVOR_STALE_ACK;
  endfunction

  // receive engine reaction to a descriptor
  task automatic receive_descriptor(int qp, int psn);
    int delay;
    if (!receive_enable || hold_acks[qp])
      return;
    delay = random_range(ack_delay_min, ack_delay_max);
    since_ack[qp]++;
    if (since_ack[qp] >= ack_every || model.credits[qp] == 0) begin
      since_ack[qp] = 0;
      schedule_event(qp, FLAVOR_ACK, psn, delay);
    end
    if (!rewind_scheduled[qp] && !model.rewind_pending[qp]) begin
      if (nak_rate > 0 && int'(random_word() % 1000) < nak_rate)
        schedule_event(qp, FLAVOR_NAK, 0, delay + random_range(0, 8));
      else if (timeout_rate > 0 && int'(random_word() % 1000) < timeout_rate)
        schedule_event(qp, FLAVOR_TIMEOUT, 0, delay + random_range(0, 8));
    end
  endtask

  // acknowledge whatever a quiet queue pair still has in flight
  task automatic sweep_acks();
    foreach (qp_list[i]) begin
      int qp;
      qp = qp_list[i];
      if (model.inflight(qp) != 0 && !model.rewind_pending[qp] && scheduled_events[qp] == 0 && !hold_acks[qp] &&
          cycle - last_descriptor_cycle[qp] > sweep_age)
        schedule_event(qp, FLAVOR_ACK, (model.next_psn[qp] - 1) & PSN_MASK, random_range(0, 8));
    end
  endtask

  task automatic generate_traffic();
    if (generate_doorbells && doorbell_queue.size() < 2 && chance(doorbell_rate) && qp_list.size() != 0) begin
      int qp;
      int count;
      qp = qp_list[random_word() % qp_list.size()];
      if (cycle >= quiet_until[qp] && drop_awaited[qp] <= drops_seen && !directed[qp] &&
          (doorbell_target == 0 || model.credits[qp] + queued_count[qp] < doorbell_target)) begin
        count = chance(doorbell_zero) ? 0 : random_range(doorbell_count_min, doorbell_count_max);
        if (model.posted_open(qp) + queued_count[qp] + count <= CREDIT_MAX)
          post(qp, count);
      end
    end
    if (receive_enable && stale_rate > 0 && int'(random_word() % 1000) < stale_rate && qp_list.size() != 0) begin
      int qp;
      qp = qp_list[random_word() % qp_list.size()];
      if (!rewind_scheduled[qp] && scheduled_events[qp] == 0 && !directed[qp])
        schedule_event(qp, FLAVOR_STALE_ACK + int'(random_word() % 6), 0, random_range(0, 20));
    end
    if (receive_enable && (cycle % 64) == 0)
      sweep_acks();

    // a peer that never answers: timeouts only
    if ((cycle % 150) == 0)
      foreach (silent_qps[i])
        if (scheduled_events[silent_qps[i]] == 0 && !model.rewind_pending[silent_qps[i]] && model.inflight(silent_qps[i]) != 0)
          schedule_event(silent_qps[i], FLAVOR_TIMEOUT, 0, 0);
  endtask

  // core link engine: judge the rising edge just past, then drive the next one
  task automatic core_step();
    bit doorbell_moved;
    bit fill_moved;
    bit ack_moved;
    bit descriptor_moved;
    bit fetch_moved;
    bit edge_in_reset;
    bit any_activity;

    cycle++;
    edge_in_reset = !core_port_at_edge;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, max_cycles));
      finish_run();
    end

    // reset bookkeeping, edges counted from the one that first sees the port low
    if (edge_in_reset) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1) begin
        fall_edges = 0;
        start_pending = 1;
        draining_fills = 0;
      end
    end else begin
      release_edges++;
    end
    if (edge_in_reset || release_edges <= 4)
      fall_edges++;
    else
      fall_edges = 0;

    doorbell_moved = doorbell_valid && s_doorbell_ready;
    fill_moved = fill_valid && s_fill_ready;
    ack_moved = ack_valid && s_ack_ready;
    descriptor_moved = s_descriptor_valid && descriptor_ready;
    if (descriptor_ready)
      ready_high_cycles++;
    fetch_moved = s_fetch_valid && fetch_ready;
    if (doorbell_moved)
      traffic_add(0, 256'(doorbell_data));
    if (fill_moved)
      traffic_add(1, fill_data);
    if (ack_moved)
      traffic_add(2, 256'(ack_data));
    if (descriptor_moved)
      traffic_add(3, 256'(s_descriptor_data));
    if (fetch_moved)
      traffic_add(4, 256'(s_fetch_data));

    // The synchronized reset asserts two or three edges after the port falls
    // and takes the readies with it, so they may still be high at the first
    // three edges that see the port low. The valids fall one edge later.
    if (checks_enabled && ((edge_in_reset && reset_edges >= 4) || (!edge_in_reset && release_edges <= SWEEP_CYCLES))) begin
      if (s_doorbell_ready || s_fill_ready || s_ack_ready)
        fail($sformatf("ready high %s (doorbell %0d fill %0d ack %0d)",
                       edge_in_reset ? $sformatf("%0d edges into a core reset", reset_edges) : $sformatf("%0d cycles after core reset", release_edges),
                       s_doorbell_ready, s_fill_ready, s_ack_ready));
    end
    if (checks_enabled && edge_in_reset && reset_edges >= 5 && (s_descriptor_valid || s_fetch_valid))
      fail($sformatf("output valid held %0d edges into a core reset (descriptor %0d fetch %0d)", reset_edges, s_descriptor_valid, s_fetch_valid));

    // In test mode the port drives the core's resets without the synchronizer,
    // so the readies are low at every edge that sees it low.
    if (checks_enabled && test_mode && edge_in_reset && (s_doorbell_ready || s_fill_ready || s_ack_ready))
      fail($sformatf("ready high %0d edges into a core reset in test mode (doorbell %0d fill %0d ack %0d)",
                     reset_edges, s_doorbell_ready, s_fill_ready, s_ack_ready));

    // intake closed until the start bit, fills drained meanwhile
    if (checks_enabled && start_pending && !(edge_in_reset && reset_edges <= 3) && (s_doorbell_ready || s_ack_ready))
      fail($sformatf("ready high before CONTROL[1] was written (doorbell %0d ack %0d)", s_doorbell_ready, s_ack_ready));
    if (fill_valid && !s_fill_ready)
      fill_stall++;
    else
      fill_stall = 0;
    if (checks_enabled && draining_fills && fill_stall == 2)
      fail("a fill offered after the sweep waited 2 cycles while the core waits for CONTROL[1], so fills are not taken at the usual rate");

    // outputs keep valid and data until the beat moves, withdrawn only by a core reset
    if (checks_enabled) begin
      if (held_descriptor && s_descriptor_valid && s_descriptor_data != held_descriptor_data)
        fail($sformatf("descriptor changed before it moved: %h -> %h", held_descriptor_data, s_descriptor_data));
      if (held_descriptor && !s_descriptor_valid && !(fall_edges >= 4 && fall_edges <= 5))
        fail($sformatf("descriptor %h withdrawn %s", held_descriptor_data,
                       fall_edges == 0 ? string'("outside a core reset") : $sformatf("%0d edges after the reset port fell", fall_edges)));
      if (held_fetch && s_fetch_valid && s_fetch_data != held_fetch_data)
        fail($sformatf("request changed before it moved: %h -> %h", held_fetch_data, s_fetch_data));
      if (held_fetch && !s_fetch_valid && !(fall_edges >= 4 && fall_edges <= 5))
        fail($sformatf("request %h withdrawn %s", held_fetch_data,
                       fall_edges == 0 ? string'("outside a core reset") : $sformatf("%0d edges after the reset port fell", fall_edges)));
    end
    held_descriptor = s_descriptor_valid && !descriptor_ready;
    held_descriptor_data = s_descriptor_data;
    held_fetch = s_fetch_valid && !fetch_ready;
    held_fetch_data = s_fetch_data;

    // latency probe
    if (latency_start >= 0 && latency_result < 0 && s_descriptor_valid && int'(s_descriptor_data[11:0]) == latency_qp)
      latency_result = cycle - latency_start;

    // directed case probe, cycles of the probed queue pair's beats
    if (probe_qp >= 0 && checks_enabled && !edge_in_reset) begin
      if (doorbell_moved && int'(doorbell_data[11:0]) == probe_qp) begin
        if (probe_doorbell < 0)
          probe_doorbell = cycle;
        probe_doorbell_last = cycle;
      end
      if (fetch_moved && s_fetch_data[13:12] == 2'd1 && int'(s_fetch_data[11:0]) == probe_qp)
        probe_fetch = cycle;
      if (fill_moved && int'(fill_data[11:0]) == probe_qp)
        probe_fill = cycle;
      if (descriptor_moved && int'(s_descriptor_data[11:0]) == probe_qp) begin
        if (probe_descriptor < 0)
          probe_descriptor = cycle;
        probe_descriptors++;
      end
      if (probe_doorbell >= 0 && probe_idle < 0 && cycle > probe_doorbell && !descriptor_moved)
        probe_idle = cycle;
    end

    if (slot_watch && checks_enabled && !edge_in_reset) begin
      if (descriptor_ready && !descriptor_moved)
        lost_slots.push_back(cycle);
      if (fill_moved) begin
        slot_fills.push_back(cycle);
        slot_fill_qps.push_back(int'(fill_data[11:0]));
      end
    end

    // descriptor beats
    if (descriptor_moved && checks_enabled) begin
      int qp;
      int psn;
      qp = int'(s_descriptor_data[11:0]);
      psn = int'(s_descriptor_data[39:16]);
      descriptors_moved++;
      class_count[s_descriptor_data[14:12]]++;
      if (!model.descriptor(s_descriptor_data))
        fail(model.error);
      if (model.pause && pause_check_from >= 0 && cycle > pause_check_from)
        fail($sformatf("descriptor qp %0d psn %06h sent while paused", qp, psn));
      if (first_descriptor_cycle[qp] < 0) begin
        first_descriptor_cycle[qp] = cycle;
        first_descriptor_data[qp] = s_descriptor_data;
      end
      last_descriptor_cycle[qp] = cycle;
      qp_descriptors[qp]++;
      if (class_watch_qp == qp && int'(s_descriptor_data[14:12]) != class_watch_class) begin
        if (class_watch_wrong == 0)
          fail($sformatf("case class_kept: qp %0d descriptor psn %06h carries class %0d, its only doorbell since it went quiet carries class %0d",
                         qp, psn, s_descriptor_data[14:12], class_watch_class));
        class_watch_wrong++;
      end
      if (class_watch_qp == qp && s_descriptor_data[15])
        class_watch_retransmits++;
      receive_descriptor(qp, psn);
    end

    // context DMA requests, performed in link order
    if (fetch_moved && checks_enabled) begin
      int qp;
      qp = int'(s_fetch_data[11:0]);
      qp_requests[qp]++;
      if (!model.fetch_request(s_fetch_data)) begin
        fail(model.error);
      end else if (s_fetch_data[13:12] == 2'd1) begin
        fill_item_t item;
        total_fetches++;
        qp_fetches[qp]++;
        item.due = cycle + random_range(fill_delay_min, fill_delay_max);
        item.image = model.fill_image(qp);
        fill_queue.push_back(item);
      end else begin
        total_writebacks++;
      end
    end

    // fills
    if (fill_moved && keep_fills && !model.started && queued_count[int'(fill_data[11:0])] != 0)
      old_fills_taken++;
    if (fill_moved) begin
      void'(model.fill(fill_data));
      fill_valid <= 0;
    end

    // events
    if (ack_moved) begin
      event_result_e result;
      int qp;
      qp = int'(ack_data[11:0]);
      result = model.event_beat(ack_data);
      if (verbose)
        $display("%0d: event %h flavour %0d -> %s", cycle, ack_data, presented_flavor, result.name());
      last_event_cycle[qp] = cycle;
      if (flavor_drops(presented_flavor) != (result == EVENT_DROPPED))
        fail($sformatf("bench: event %h of flavour %0d judged %s", ack_data, presented_flavor, result.name()));
      if (flavor_drops(presented_flavor))
        quiet_until[qp] = cycle + 100;
      if (presented_flavor == FLAVOR_IDLE_TIMEOUT && result == EVENT_DROPPED) begin
        drop_awaited[qp] = model.events_dropped;
        drops_awaited = model.events_dropped;
      end
      if (presented_flavor == FLAVOR_NAK || presented_flavor == FLAVOR_TIMEOUT)
        rewind_scheduled[qp] = 0;
      ack_valid <= 0;
    end

    // doorbells
    if (doorbell_moved) begin
      int qp;
      qp = int'(doorbell_data[11:0]);
      doorbells_moved++;
      queued_count[qp] -= int'(doorbell_data[31:16]);
      if (latency_qp == qp && latency_start < 0)
        latency_start = cycle;
      void'(model.doorbell(doorbell_data));
      doorbell_valid <= 0;
    end

    // Core reset takes the model and the sinks with it. Input beats taken in
    // the first three edges are lost, output beats up to the fourth are real.
    if (edge_in_reset && reset_edges == 4 && checks_enabled) begin
      model.core_reset();
      if (!keep_fills)
        fill_queue.delete();
      event_queue.delete();
      foreach (qp_list[i]) begin
        scheduled_events[qp_list[i]] = 0;
        rewind_scheduled[qp_list[i]] = 0;
        since_ack[qp_list[i]] = 0;
        drop_awaited[qp_list[i]] = 0;
      end
      drops_awaited = 0;
      drops_seen = 0;
      if (!reset_sources_hold) begin
        fill_valid <= 0;
        ack_valid <= 0;
      end
    end
    if (!edge_in_reset)
      reset_edges = 0;

    any_activity = doorbell_moved || fill_moved || ack_moved || descriptor_moved || fetch_moved;

    generate_traffic();

    // doorbell source
    if (!(doorbell_valid && !doorbell_moved)) begin
      if (doorbell_queue.size() != 0 && !chance(doorbell_gap)) begin
        doorbell_data <= doorbell_queue.pop_front();
        doorbell_valid <= 1;
      end else begin
        doorbell_valid <= 0;
        doorbell_data <= {random_word(), random_word()};
      end
    end

    // fill source, any due fill in any order
    if (!(fill_valid && !fill_moved) && !fill_hold && !chance(fill_gap) && rst_core_n) begin
      int due[$];
      foreach (fill_queue[i])
        if (fill_queue[i].due <= cycle)
          due.push_back(i);
      if (due.size() != 0) begin
        int pick;
        pick = due[random_word() % due.size()];
        fill_data <= fill_queue[pick].image;
        fill_valid <= 1;
        fill_queue.delete(pick);
      end
    end

    // event source
    if (!(ack_valid && !ack_moved) && !chance(event_gap) && rst_core_n) begin
      int index;
      index = 0;
      while (index < event_queue.size()) begin
        event_item_t item;
        bit discard;
        item = event_queue[index];
        if (item.due > cycle) begin
          index++;
          continue;
        end
        if (event_ready_to_send(item, discard)) begin
          ack_data <= item.beat;
          ack_valid <= 1;
          presented_flavor = item.flavor;
          scheduled_events[item.qp]--;
          if (item.flavor == FLAVOR_IDLE_TIMEOUT || flavor_drops(item.flavor))
            quiet_until[item.qp] = cycle + 100;
          event_queue.delete(index);
          break;
        end
        if (discard) begin
          scheduled_events[item.qp]--;
          if (item.flavor == FLAVOR_NAK || item.flavor == FLAVOR_TIMEOUT)
            rewind_scheduled[item.qp] = 0;
          event_queue.delete(index);
          continue;
        end
        index++;
      end
    end

    // sinks
    descriptor_ready <= chance(descriptor_ready_rate);
    fetch_ready <= chance(fetch_ready_rate);

    // quiet detection for the drain
    if (any_activity || doorbell_valid || fill_valid || ack_valid || doorbell_queue.size() != 0 ||
        fill_queue.size() != 0 || event_queue.size() != 0)
      quiet_cycles = 0;
    else
      quiet_cycles++;
  endtask

  always @(posedge clk_core)
    core_port_at_edge = rst_core_n;

  // every output changes only at a rising edge of its own clock
  realtime core_edge_time;
  realtime fabric_edge_time;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_fabric)
    fabric_edge_time = $realtime;

  // in test mode the readies follow the reset port directly
  always @(doorbell_ready or fill_ready or ack_ready or descriptor_valid or descriptor_data or fetch_valid or fetch_data)
    if (checks_enabled && !finished && !test_mode && $realtime != core_edge_time)
      fail($sformatf("core output changed at %0.3f ns, %0.3f ns after the last rising edge of clk_core (doorbell_ready %0d fill_ready %0d ack_ready %0d descriptor_valid %0d fetch_valid %0d)",
                     $realtime, $realtime - core_edge_time, doorbell_ready, fill_ready, ack_ready, descriptor_valid, fetch_valid));

  always @(ahb_hreadyout or ahb_hrdata or ahb_hresp)
    if (checks_enabled && !finished && !test_mode && $realtime != fabric_edge_time)
      fail($sformatf("AHB output changed at %0.3f ns, %0.3f ns after the last rising edge of clk_fabric (hreadyout %0d hresp %0d)",
                     $realtime, $realtime - fabric_edge_time, ahb_hreadyout, ahb_hresp));

  always @(negedge clk_core) begin
    if (!finished) begin
      core_step();
      s_doorbell_ready = doorbell_ready;
      s_fill_ready = fill_ready;
      s_ack_ready = ack_ready;
      s_descriptor_valid = descriptor_valid;
      s_descriptor_data = descriptor_data;
      s_fetch_valid = fetch_valid;
      s_fetch_data = fetch_data;
    end
  end

  // AHB-Lite master on clk_fabric
  typedef struct {
    int id;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t ahb_address;
  ahb_request_t ahb_data;
  bit ahb_address_active;
  bit ahb_data_active;
  int ahb_issued;
  int ahb_completed;
  logic [31:0] ahb_result_data[int];
  bit ahb_result_error[int];
  bit ahb_result_aborted[int];
  int ahb_result_cycle[int];
  int ahb_gap;
  int fabric_cycle;
  int fabric_release_edges;
  logic s_hreadyout;
  logic s_hresp;
  logic [31:0] s_hrdata;
  logic fabric_port_at_edge;
  logic fabric_sync_first;
  logic [2:0] fabric_reset_history;
  bit fabric_reset_seen;
  logic last_hreadyout;
  logic last_hresp;
  int ahb_wait_cycles;

  task automatic ahb_complete(ahb_request_t request, logic [31:0] data, bit error, bit aborted);
    ahb_result_data[request.id] = data;
    ahb_result_error[request.id] = error;
    ahb_result_aborted[request.id] = aborted;
    ahb_result_cycle[request.id] = cycle;
    ahb_completed++;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'(random_word());
    ahb_hwrite <= 0;
    ahb_hsize <= 3'd2;
  endtask

  // The master is reset through two flops like the bridge, so both leave the
  // bus after the same edge. HREADYOUT must be low once the bridge has been in
  // reset for two edges, which covers a synchronizer that takes three. In
  // test mode both see the port directly.
  task automatic fabric_step();
    bit was_reset;
    fabric_cycle++;
    if (checks_enabled && test_mode && !fabric_port_at_edge && s_hreadyout)
      fail("AHB HREADYOUT high at an edge that sees the fabric reset port low in test mode");
    was_reset = fabric_reset_history[0];
    fabric_reset_history = {fabric_reset_history[1:0], test_mode ? !fabric_port_at_edge : !fabric_sync_first};
    fabric_sync_first = fabric_port_at_edge;
    if (fabric_reset_history[1] && fabric_reset_history[2] && s_hreadyout && checks_enabled && !test_mode)
      fail("AHB HREADYOUT high after the fabric domain had been in reset for two edges");
    if (fabric_reset_history[1] && !s_hreadyout)
      fabric_reset_seen = 1;
    if (was_reset || fabric_reset_history[0]) begin
      // a data phase that ended at this edge, before the reset
      if (!was_reset && s_hreadyout && ahb_data_active)
        ahb_complete(ahb_data, s_hrdata, s_hresp, 0);
      fabric_release_edges = 0;
      if (ahb_data_active && (was_reset || !s_hreadyout))
        ahb_complete(ahb_data, 32'h0, 1, 1);
      if (ahb_address_active)
        ahb_complete(ahb_address, 32'h0, 1, 1);
      ahb_data_active = 0;
      ahb_address_active = 0;
      ahb_drive_idle();
      ahb_hwdata <= '0;
      ahb_wait_cycles = 0;
      last_hreadyout = 1;
      last_hresp = 0;
      return;
    end
    fabric_release_edges++;

    if (s_hreadyout) begin
      if (ahb_data_active) begin
        if (s_hresp && !(last_hresp && !last_hreadyout))
          fail($sformatf("AHB ERROR response to %h without its first cycle", ahb_data.addr));
        ahb_complete(ahb_data, s_hrdata, s_hresp, 0);
        ahb_wait_cycles = 0;
      end else if (fabric_release_edges > 4 && s_hresp) begin
        fail("AHB HRESP high with no transfer in its data phase");
      end
      ahb_data_active = ahb_address_active;
      ahb_data = ahb_address;
      ahb_address_active = 0;
      if (ahb_queue.size() != 0 && !chance(ahb_gap)) begin
        ahb_address = ahb_queue.pop_front();
        ahb_address_active = 1;
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= ahb_address.addr;
        ahb_hwrite <= ahb_address.write;
        ahb_hsize <= ahb_address.size;
      end else begin
        ahb_drive_idle();
      end
      if (ahb_data_active && ahb_data.write)
        ahb_hwdata <= ahb_data.wdata;
      else
        ahb_hwdata <= 32'(random_word());
    end else begin
      if (!ahb_data_active && fabric_release_edges > 4)
        fail("AHB HREADYOUT low with no transfer in its data phase");
      ahb_wait_cycles++;
      if (ahb_wait_cycles > 2000)
        fail("AHB transfer waits more than 2000 fabric cycles");
    end
    last_hreadyout = s_hreadyout;
    last_hresp = s_hresp;
  endtask

  always @(posedge clk_fabric)
    fabric_port_at_edge = rst_fabric_n;

  always @(negedge clk_fabric) begin
    if (!finished) begin
      fabric_step();
      s_hreadyout = ahb_hreadyout;
      s_hresp = ahb_hresp;
      s_hrdata = ahb_hrdata;
    end
  end

  function automatic int ahb_post(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
    ahb_request_t request;
    request.id = ahb_issued;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    ahb_issued++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    wait (ahb_completed > id);
  endtask

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    int id;
    id = ahb_post(write, addr, wdata, size);
    ahb_wait(id);
    rdata = ahb_result_data[id];
    error = ahb_result_error[id];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    if (addr == REG_CONTROL && !value[0])
      pause_check_from = -1;
    if (addr == REG_CONTROL && value[1]) begin
      start_pending = 0;
      draining_fills = 0;
      model.started = 1;
    end
    if (addr == REG_INFLIGHT_LIMIT)
      model.write_limit_start(int'(value));
    ahb_access(1, addr, value, 3'd2, rdata, error);
    if (error)
      fail($sformatf("AHB write %03h = %h got ERROR", addr, value));
    if (addr == REG_INFLIGHT_LIMIT)
      model.write_limit(int'(value));
    if (addr == REG_CONTROL) begin
      model.write_control(value);
      pause_check_from = value[0] ? cycle + 40 : -1;
    end
    if (addr >= REG_QUANTUM0 && addr < REG_QUANTUM0 + 32)
      model.quantum[(addr - REG_QUANTUM0) >> 2] = int'(value[15:0]);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    ahb_access(0, addr, 32'h0, 3'd2, value, error);
    if (error)
      fail($sformatf("AHB read %03h got ERROR", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s (%03h) reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] value;
    bit error;
    ahb_access(write, addr, 32'h0000_0001, size, value, error);
    if (!error)
      fail($sformatf("%s: AHB %s %03h size %0d completed OKAY, expected ERROR", what, write ? string'("write") : string'("read"), addr, size));
  endtask

  // time helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_core_ready(int limit);
    logic [31:0] value;
    bit error;
    int start;
    start = cycle;
    do begin
      ahb_access(0, REG_STATUS, 32'h0, 3'd2, value, error);
      if (cycle - start > limit) begin
        fail("core never reported ready after reset");
        return;
      end
    end while (error || !value[0]);
  endtask

  // after the sweep: fills drain unmatched until the start bit is written
  task automatic core_start(int limit);
    wait_core_ready(limit);
    draining_fills = 1;
    reg_expect(REG_CONTROL, 32'h0, "CONTROL before the start bit");
    reg_expect(REG_STATUS, 32'h1, "STATUS before the start bit");
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_CONTROL, 32'h2, "CONTROL after the start bit");
  endtask

  task automatic configure_defaults();
    generate_doorbells = 0;
    doorbell_rate = 100;
    doorbell_gap = 0;
    doorbell_count_min = 1;
    doorbell_count_max = 16;
    doorbell_target = 64;
    doorbell_zero = 0;
    fill_delay_min = 8;
    fill_delay_max = 40;
    fill_gap = 0;
    fill_hold = 0;
    fetch_ready_rate = 100;
    descriptor_ready_rate = 100;
    ack_every = 4;
    ack_delay_min = 12;
    ack_delay_max = 40;
    nak_rate = 0;
    timeout_rate = 0;
    stale_rate = 0;
    receive_enable = 1;
    event_gap = 0;
    sweep_age = 200;
    ahb_gap = 0;
    reset_sources_hold = 0;
  endtask

  task automatic reset_core_only(int length);
    @(posedge clk_core);
    #0.2;
    rst_core_n = 0;
    cycles(length);
    #0.2;
    rst_core_n = 1;
  endtask

  task automatic start_up();
    rst_core_n = 0;
    rst_fabric_n = 0;
    cycles(4);
    checks_enabled = 1;
    cycles(12);
    @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1;
    cycles(3);
    #0.2;
    rst_core_n = 1;
    core_start(400);
  endtask

  // wait for every posted packet to be issued and acknowledged
  task automatic drain(int limit, string where);
    int start;
    generate_doorbells = 0;
    nak_rate = 0;
    timeout_rate = 0;
    stale_rate = 0;
    start = cycle;
    quiet_cycles = 0;
    cycles(2);
    while (!(quiet_cycles >= 60 && all_settled())) begin
      cycles(1);
      if (cycle - start > limit) begin
        report_unsettled(where);
        return;
      end
    end
  endtask

  function automatic bit all_settled();
    foreach (qp_list[i]) begin
      int qp;
      qp = qp_list[i];
      if (!hold_acks[qp] && (!model.quiet(qp) || model.fetching[qp] || queued_count[qp] != 0))
        return 0;
    end
    return 1;
  endfunction

  task automatic report_unsettled(string where);
    int shown;
    shown = 0;
    foreach (qp_list[i]) begin
      int qp;
      qp = qp_list[i];
      if (!hold_acks[qp] && (!model.quiet(qp) || model.fetching[qp] || queued_count[qp] != 0) && shown < 4) begin
        fail($sformatf("%s: qp %0d not drained: credits %0d, in flight %0d, next %06h, oldest %06h, rewind pending %0d, fetching %0d, resident %0d, queued %0d",
                       where, qp, model.credits[qp], model.inflight(qp), model.next_psn[qp], model.oldest_psn[qp],
                       model.rewind_pending[qp], model.fetching[qp], model.resident[qp], queued_count[qp]));
        shown++;
      end
    end
    if (shown == 0)
      fail($sformatf("%s: links never went quiet (doorbells queued %0d, fills %0d, events %0d)", where,
                     doorbell_queue.size(), fill_queue.size(), event_queue.size()));
  endtask

  // counters and error status against the model, at a quiet point
  task automatic check_counters(string where);
    logic [31:0] value;
    reg_read(REG_DOORBELLS_DROPPED, value);
    if (!model.doorbells_dropped_read(int'(value)))
      fail($sformatf("%s: %s", where, model.error));
    reg_expect(REG_FILLS_UNMATCHED, 32'(model.fills_unmatched), {where, ": FILLS_UNMATCHED"});
    reg_expect(REG_EVENTS_DROPPED, 32'(model.events_dropped), {where, ": EVENTS_DROPPED"});
    reg_expect(REG_DESCRIPTORS_SENT, 32'(model.descriptors_sent), {where, ": DESCRIPTORS_SENT"});
    reg_expect(REG_FETCHES_SENT, 32'(model.fetches_sent), {where, ": FETCHES_SENT"});
    reg_expect(REG_WRITEBACKS_SENT, 32'(model.writebacks_sent), {where, ": WRITEBACKS_SENT"});
    reg_read(REG_ERROR_STATUS, value);
    if (value[31:3] != 0 || !model.error_status_read(value[2:0]))
      fail($sformatf("%s: ERROR_STATUS (%03h) reads %h, expected %h", where, REG_ERROR_STATUS, value, {29'h0, model.error_status}));
    reg_expect(REG_INFLIGHT_LIMIT, 32'(model.read_limit()), {where, ": INFLIGHT_LIMIT"});
    reg_expect(REG_CONTROL, model.read_control(), {where, ": CONTROL"});
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail($sformatf("%s: STATUS %h does not show the core ready", where, value));
    if (value[1] && !retire_open)
      fail($sformatf("%s: STATUS %h shows a retire busy with none written", where, value));
  endtask

  // W1C one bit at a time
  task automatic clear_error_bits();
    reg_write(REG_ERROR_STATUS, 32'h0);
    reg_expect(REG_ERROR_STATUS, {29'h0, model.error_status}, "ERROR_STATUS after writing 0");
    for (int b = 2; b >= 0; b--) begin
      reg_write(REG_ERROR_STATUS, 32'h1 << b);
      model.error_status[b] = 0;
      reg_expect(REG_ERROR_STATUS, {29'h0, model.error_status}, $sformatf("ERROR_STATUS after clearing bit %0d", b));
    end
  endtask

  task automatic clear_error_status();
    reg_write(REG_ERROR_STATUS, 32'h7);
    model.error_status = '0;
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing");
  endtask

  // queue pair helpers
  function automatic int spread_qp(int index);
    return (index * 65 + 17) & 12'hfff;
  endfunction

  task automatic new_qp(int qp);
    if (!qp_touched[qp]) begin
      touch(qp);
      qp_class_of[qp] = qp % 8;
      model.set_host_psn(qp, random_range(0, 24'hff_ffff));
    end
  endtask

  task automatic add_qps(int first, int count, int psn_base, int psn_spread);
    for (int i = 0; i < count; i++) begin
      int qp;
      qp = spread_qp(first + i);
      touch(qp);
      qp_class_of[qp] = qp % 8;
      model.set_host_psn(qp, psn_base + random_range(0, psn_spread));
    end
  endtask

  task automatic warm_all(int count);
    foreach (qp_list[i])
      post(qp_list[i], count);
    drain(20000, "warm-up");
  endtask

  task automatic run_traffic(int length);
    generate_doorbells = 1;
    cycles(length);
    generate_doorbells = 0;
  endtask

  // register map, defaults and error responses
  task automatic register_checks();
    logic [31:0] value;
    logic [11:0] unmapped[8];
    int ids[$];
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h2, "CONTROL after reset and start");
    reg_expect(REG_INFLIGHT_LIMIT, 32'h40, "INFLIGHT_LIMIT after reset");
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after reset");
    for (int c = 0; c < 8; c++)
      reg_expect(REG_QUANTUM0 + 12'(4 * c), 32'h8, $sformatf("QUANTUM%0d after reset", c));
    for (int r = 0; r < 6; r++)
      reg_expect(REG_DOORBELLS_DROPPED + 12'(4 * r), 32'h0, $sformatf("counter %03h after reset", REG_DOORBELLS_DROPPED + 12'(4 * r)));
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail($sformatf("STATUS %h does not show the core ready", value));

    // read and write
    reg_write(REG_INFLIGHT_LIMIT, 32'h1234_0025);
    reg_expect(REG_INFLIGHT_LIMIT, 32'h25, "INFLIGHT_LIMIT after writing 1234_0025");
    reg_write(REG_INFLIGHT_LIMIT, 32'h0);
    reg_expect(REG_INFLIGHT_LIMIT, 32'h1, "INFLIGHT_LIMIT after writing 0");
    reg_write(REG_INFLIGHT_LIMIT, 32'hffff);
    reg_expect(REG_INFLIGHT_LIMIT, 32'hffff, "INFLIGHT_LIMIT after writing ffff");
    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
    for (int c = 0; c < 8; c++)
      reg_write(REG_QUANTUM0 + 12'(4 * c), 32'hab00_0000 | 32'(c * 257 + 3));
    for (int c = 0; c < 8; c++)
      reg_expect(REG_QUANTUM0 + 12'(4 * c), 32'(c * 257 + 3), $sformatf("QUANTUM%0d after write", c));
    reg_write(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 32'h2, "CONTROL after writing fffffffe");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h3, "CONTROL after writing 1");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h2, "CONTROL after writing 0");

    // unmapped offsets read 0 and ignore writes
    unmapped = '{12'h014, 12'h01c, 12'h058, 12'h05c, 12'h060, 12'h100, 12'h400, 12'hffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, "unmapped offset");
    end
    reg_write(12'h808, 32'h0);
    reg_expect(REG_INFLIGHT_LIMIT, 32'h40, "INFLIGHT_LIMIT after a write to an unmapped alias");

    // read-only registers keep their values
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_DESCRIPTORS_SENT, 32'h1234);
    reg_expect(REG_DESCRIPTORS_SENT, 32'h0, "DESCRIPTORS_SENT after a write");

    // sizes other than word and unaligned addresses
    reg_expect_error(1, REG_INFLIGHT_LIMIT, 3'd0, "byte write");
    reg_expect_error(1, REG_INFLIGHT_LIMIT, 3'd1, "halfword write");
    reg_expect_error(0, REG_ID, 3'd1, "halfword read");
    reg_expect_error(0, REG_ID, 3'd3, "doubleword read");
    reg_expect_error(1, REG_INFLIGHT_LIMIT + 12'd1, 3'd2, "unaligned write");
    reg_expect_error(0, REG_ID + 12'd2, 3'd2, "unaligned read");
    reg_expect(REG_INFLIGHT_LIMIT, 32'h40, "INFLIGHT_LIMIT after refused writes");

    // back-to-back transfers
    ids.delete();
    for (int c = 0; c < 4; c++)
      ids.push_back(ahb_post(1, REG_QUANTUM0 + 12'(4 * c), 32'(100 + c), 3'd2));
    for (int c = 0; c < 4; c++)
      ids.push_back(ahb_post(0, REG_QUANTUM0 + 12'(4 * c), 32'h0, 3'd2));
    ids.push_back(ahb_post(0, REG_ID, 32'h0, 3'd2));
    ids.push_back(ahb_post(1, REG_INFLIGHT_LIMIT, 32'h0, 3'd0));
    ids.push_back(ahb_post(0, REG_INFLIGHT_LIMIT, 32'h0, 3'd2));
    ahb_wait(ids[ids.size() - 1]);
    for (int c = 0; c < 4; c++) begin
      if (ahb_result_error[ids[c]])
        fail($sformatf("back-to-back write of QUANTUM%0d got ERROR", c));
      if (ahb_result_error[ids[4 + c]] || ahb_result_data[ids[4 + c]] != 32'(100 + c))
        fail($sformatf("back-to-back read of QUANTUM%0d gave %h", c, ahb_result_data[ids[4 + c]]));
    end
    if (ahb_result_error[ids[8]] || ahb_result_data[ids[8]] != ID_VALUE)
      fail("back-to-back read of ID failed");
    if (!ahb_result_error[ids[9]])
      fail("back-to-back byte write completed OKAY");
    if (ahb_result_error[ids[10]] || ahb_result_data[ids[10]] != 32'h40)
      fail($sformatf("back-to-back read of INFLIGHT_LIMIT gave %h", ahb_result_data[ids[10]]));
    for (int c = 0; c < 8; c++)
      reg_write(REG_QUANTUM0 + 12'(4 * c), 32'h8);
    random_register_burst(60);
  endtask

  // back-to-back mix of writes, reads and refused accesses against a shadow copy
  task automatic random_register_burst(int count);
    logic [31:0] shadow[8];
    logic [31:0] expected[$];
    bit expect_error[$];
    bit is_read[$];
    int ids[$];
    for (int c = 0; c < 8; c++)
      shadow[c] = 32'h8;
    for (int i = 0; i < count; i++) begin
      int c;
      int kind;
      logic [31:0] value;
      c = random_range(0, 7);
      kind = random_range(0, 9);
      value = random_word();
      if (kind < 4) begin
        ids.push_back(ahb_post(1, REG_QUANTUM0 + 12'(4 * c), value, 3'd2));
        shadow[c] = {16'h0, value[15:0]};
        expected.push_back(32'h0);
        expect_error.push_back(0);
        is_read.push_back(0);
      end else if (kind < 8) begin
        ids.push_back(ahb_post(0, REG_QUANTUM0 + 12'(4 * c), 32'h0, 3'd2));
        expected.push_back(shadow[c]);
        expect_error.push_back(0);
        is_read.push_back(1);
      end else if (kind == 8) begin
        ids.push_back(ahb_post(1, REG_QUANTUM0 + 12'(4 * c), value, 3'(random_range(0, 1))));
        expected.push_back(32'h0);
        expect_error.push_back(1);
        is_read.push_back(0);
      end else begin
        ids.push_back(ahb_post(0, 12'h060 + 12'(4 * c), 32'h0, 3'd2));
        expected.push_back(32'h0);
        expect_error.push_back(0);
        is_read.push_back(1);
      end
    end
    ahb_wait(ids[ids.size() - 1]);
    foreach (ids[i]) begin
      if (ahb_result_error[ids[i]] != expect_error[i])
        fail($sformatf("burst access %0d: ERROR %0d, expected %0d", i, ahb_result_error[ids[i]], expect_error[i]));
      else if (is_read[i] && ahb_result_data[ids[i]] != expected[i])
        fail($sformatf("burst access %0d: read %h, expected %h", i, ahb_result_data[ids[i]], expected[i]));
    end
    for (int c = 0; c < 8; c++) begin
      reg_expect(REG_QUANTUM0 + 12'(4 * c), shadow[c], $sformatf("QUANTUM%0d after the burst", c));
      reg_write(REG_QUANTUM0 + 12'(4 * c), 32'h8);
    end
  endtask

  task automatic test_workload();
    int window;
    int start_count;
    int start_fetches;
    real rate;
    max_cycles = 40000;
    add_qps(0, 128, 0, 24'hff_ffff);
    doorbell_count_min = 8;
    doorbell_count_max = 8;
    warm_all(8);
    doorbell_count_min = 8;
    doorbell_count_max = 64;
    doorbell_target = 96;
    ack_every = 4;
    ack_delay_min = 12;
    ack_delay_max = 40;
    generate_doorbells = 1;
    cycles(1500);
    window = 4000;
    start_count = descriptors_moved;
    start_fetches = total_fetches;
    cycles(window);
    rate = real'(descriptors_moved - start_count) / real'(window);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    if (rate < 0.99)
      fail($sformatf("sustained rate %0.3f descriptors per cycle is below 0.99", rate));
    if (total_fetches != start_fetches)
      $display("note: %0d fetches during the measured window", total_fetches - start_fetches);
    generate_doorbells = 0;
    drain(20000, "workload");
    check_counters("workload");
  endtask

  // one-packet doorbells to resident idle queue pairs, each timed from its doorbell beat
  task automatic latency_round(string where, inout int worst, inout int usual);
    foreach (qp_list[i]) begin
      int qp;
      int start;
      qp = qp_list[i];
      if (hold_acks[qp])
        continue;
      cycles(40);
      latency_qp = qp;
      latency_start = -1;
      latency_result = -1;
      post(qp, 1);
      start = cycle;
      while (latency_result < 0 && cycle - start < 300)
        cycles(1);
      if (latency_result < 0) begin
        fail($sformatf("%s: no descriptor for qp %0d within 300 cycles of its doorbell", where, qp));
      end else begin
        if (latency_result > worst)
          worst = latency_result;
        // the stage list fixes the path, so every uncontended hit takes the same time
        if (usual < 0)
          usual = latency_result;
        else if (latency_result != usual)
          fail($sformatf("%s: hit latency of qp %0d is %0d cycles, other hits take %0d", where, qp, latency_result, usual));
      end
      drain(3000, where);
    end
    latency_qp = -1;
  endtask

  task automatic test_latency();
    int worst;
    int usual;
    int held;
    int streamer;
    register_checks();
    add_qps(40, 8, 0, 24'hff_ffff);
    warm_all(2);
    worst = 0;
    usual = -1;
    for (int round = 0; round < 2; round++)
      latency_round("latency", worst, usual);

    // again beside a queue pair that waits at its limit with credits, which must stay quiet
    reg_write(REG_INFLIGHT_LIMIT, 32'd2);
    held = spread_qp(60);
    new_qp(held);
    post(held, 1);
    drain(3000, "latency, limited queue pair");
    hold_acks[held] = 1;
    post(held, 2);
    while (model.inflight(held) < 2 && cycle < max_cycles)
      cycles(1);
    post(held, 3);
    cycles(60);
    latency_round("latency beside a queue pair at its limit", worst, usual);
    hold_acks[held] = 0;
    schedule_event(held, FLAVOR_ACK, (model.next_psn[held] - 1) & PSN_MASK, 0);
    drain(3000, "latency, limited queue pair released");

    // hits in the bank of a queue pair that streams alone, so each doorbell's
    // operation waits for its bank slot, which it must take after 7 cycles
    reg_write(REG_INFLIGHT_LIMIT, 32'd1000);
    streamer = spread_qp(62);
    new_qp(streamer);
    post(streamer, 1);
    drain(3000, "latency, streaming queue pair");
    post(streamer, 900);
    cycles(60);
    foreach (qp_list[i]) begin
      int qp;
      int start;
      qp = qp_list[i];
      if (qp == streamer || qp == held || (qp & 1) != (streamer & 1))
        continue;
      latency_qp = qp;
      latency_start = -1;
      latency_result = -1;
      post(qp, 1);
      start = cycle;
      while (latency_result < 0 && cycle - start < 600)
        cycles(1);
      $display("hit of qp %0d beside qp %0d streaming in its bank: %0d cycles", qp, streamer, latency_result);
      // 12 cycles of path, 7 of waiting for the bank and one quantum of the streaming class
      if (latency_result < 0 || latency_result > 12 + 7 + 8 + 8)
        fail($sformatf("hit of qp %0d beside a queue pair streaming in its bank took %0d cycles", qp, latency_result));
      cycles(40);
    end
    latency_qp = -1;
    drain(6000, "latency, streaming queue pair");
    reg_write(REG_INFLIGHT_LIMIT, 32'h40);

    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("hit latency %0d cycles exceeds 12", worst));
    check_counters("latency");
  endtask

  task automatic probe_start(int qp);
    probe_qp = qp;
    probe_doorbell = -1;
    probe_doorbell_last = -1;
    probe_fetch = -1;
    probe_fill = -1;
    probe_idle = -1;
    probe_descriptor = -1;
    probe_descriptors = 0;
  endtask

  task automatic wait_quiet(int qp, int limit, string where);
    int start;
    start = cycle;
    while (!(model.quiet(qp) && !model.fetching[qp] && queued_count[qp] == 0) && cycle - start < limit)
      cycles(1);
    if (!model.quiet(qp) || model.fetching[qp] || queued_count[qp] != 0)
      fail($sformatf("%s: qp %0d not drained within %0d cycles: credits %0d, in flight %0d, fetching %0d, resident %0d",
                     where, qp, limit, model.credits[qp], model.inflight(qp), model.fetching[qp], model.resident[qp]));
  endtask

  task automatic wait_descriptors(int qp, int count, int limit);
    int start;
    start = cycle;
    while (qp_descriptors[qp] < count && cycle - start < limit)
      cycles(1);
  endtask

  task automatic ack_all(int qp);
    if (model.inflight(qp) != 0)
      schedule_event(qp, FLAVOR_ACK, (model.next_psn[qp] - 1) & PSN_MASK, 0);
  endtask

  // four idle residents in one set, then a hit and a miss to that set on consecutive cycles
  task automatic same_set_race(int group[8]);
    for (int i = 0; i < 8; i++)
      new_qp(group[i]);
    for (int i = 0; i < 4; i++) begin
      post(group[i], 1);
      drain(4000, "same-set setup");
    end
    for (int round = 0; round < 6; round++) begin
      int hit;
      int miss;
      hit = group[round % 4];
      miss = group[4 + round % 4];
      if (round % 2 == 0) begin
        post(hit, 2);
        post(miss, 1);
      end else begin
        post(miss, 1);
        post(hit, 2);
        post(group[(round + 1) % 4], 1);
      end
      drain(6000, "same-set race");
    end
  endtask

  // lookups of a queue pair on the cycles around its fill
  task automatic fill_race(int base, int stride);
    int first;
    int second;
    first = base;
    while (qp_touched[first])
      first = (first + stride) & 12'hfff;
    second = (first + stride) & 12'hfff;
    while (qp_touched[second])
      second = (second + stride) & 12'hfff;
    new_qp(first);
    new_qp(second);
    fill_hold = 1;
    post(first, 1);
    post(second, 1);
    while (!(model.fetching[first] && model.fetching[second]))
      cycles(1);
    cycles(random_range(2, 6));
    for (int i = 0; i < 12; i++) begin
      post(first, 1);
      if (i % 3 == 0)
        post(second, 1);
    end
    fill_hold = 0;
    drain(6000, "fill race");
  endtask

  // more doorbells for one missing queue pair than it has parked slots
  task automatic parked_full();
    int first;
    int second;
    first = 3500;
    while (qp_touched[first])
      first++;
    second = first + 1;
    while (qp_touched[second])
      second++;
    new_qp(first);
    new_qp(second);
    fill_hold = 1;
    for (int i = 0; i < 24; i++)
      post(first, random_range(1, 3));
    post(second, 2);
    while (!model.fetching[first])
      cycles(1);
    cycles(150);
    fill_hold = 0;
    drain(6000, "parked slots full");
  endtask

  // Three doorbells for each of 16 missing queue pairs with the fills held,
  // so every fetch entry parks two doorbells behind the one that took it.
  task automatic parked_every_entry();
    int qps[$];
    int start;
    int fetching;
    start = cycle;
    fill_hold = 1;
    for (int i = 0; i < 16; i++) begin
      int qp;
      qp = free_qp((7 * i + 3) % 64);
      new_qp(qp);
      directed[qp] = 1;
      qps.push_back(qp);
      post(qp, 1);
      post(qp, 2);
      post(qp, 3);
    end
    do begin
      cycles(1);
      fetching = 0;
      foreach (qps[i])
        if (model.fetching[qps[i]])
          fetching++;
    end while (fetching < 16 && cycle - start < 600);
    if (fetching < 16)
      fail($sformatf("case parked_every_entry: %0d of 16 misses fetched with every fill held", fetching));
    while (doorbell_queue.size() != 0 || doorbell_valid)
      cycles(1);
    cycles(40);
    fill_hold = 0;
    drain(4000, "case parked_every_entry");
    foreach (qps[i])
      if (qp_descriptors[qps[i]] != 6)
        fail($sformatf("case parked_every_entry: qp %0d sent %0d of the 6 packets of its three doorbells", qps[i], qp_descriptors[qps[i]]));
    $display("case parked_every_entry: %0d core cycles", cycle - start);
  endtask

  // every line pinned by credits alone while paused, then misses press for victims
  task automatic pinned_pressure();
    int held[$];
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 100; i++) begin
      int qp;
      qp = spread_qp(3000 + i);
      if (!qp_touched[qp]) begin
        new_qp(qp);
        held.push_back(qp);
        post(qp, 5);
      end
    end
    for (int i = 0; i < 300; i++) begin
      int qp;
      qp = spread_qp(3200 + 7 * i);
      if (!qp_touched[qp]) begin
        new_qp(qp);
        post(qp, 1);
      end
    end
    cycles(1500);
    reg_write(REG_CONTROL, 32'h0);
    drain(30000, "pinned pressure");
  endtask

  // queue pair that makes the k-th miss of a set in a sweep round
  function automatic int sweep_qp(int round, int set, int k);
    return ((8 + 8 * round + k) << 6) | set;
  endfunction

  task automatic wait_doorbells_taken(int extra);
    while ((doorbell_queue.size() != 0 || doorbell_valid) && cycle < max_cycles)
      cycles(1);
    cycles(extra);
  endtask

  // wait for the misses of one set to be fetched, or to be filled
  task automatic sweep_wait(int round, int set, int first_k, int last_k, bit filled, string what);
    int start;
    int done;
    start = cycle;
    do begin
      cycles(1);
      done = 0;
      for (int k = first_k; k <= last_k; k++)
        if (model.resident[sweep_qp(round, set, k)] || (!filled && model.fetching[sweep_qp(round, set, k)]))
          done++;
    end while (done < last_k - first_k + 1 && cycle - start < 2000);
    if (done < last_k - first_k + 1)
      fail($sformatf("sweep round %0d, set %0d: %s for %0d of %0d misses only, though the set has lines free of every pin",
                     round, set, what, done, last_k - first_k + 1));
  endtask

  // Every line of the cache in turn is pinned by credits alone (the window
  // being full), with its sibling way idle and the pseudo-LRU pointing at it,
  // and two misses then press its set. After a core reset the k-th miss of a
  // set takes way k, so the roles of the ways are known.
  task automatic sweep_round(int round);
    int test_way[64];
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    fill_delay_min = 8;
    fill_delay_max = 30;
    for (int set = 0; set < 64; set++)
      test_way[set] = (round + 2 * (set & 1)) % 4;

    // fill every way of every set, the last line alone so that the first
    // fetch entry is the one replayed last
    for (int k = 0; k < 4; k++)
      for (int set = 0; set < 64; set++) begin
        new_qp(sweep_qp(round, set, k));
        if (k < 3 || set < 63)
          post(sweep_qp(round, set, k), 1);
      end
    drain(20000, "sweep, filling the cache");
    post(sweep_qp(round, 63, 3), 1);
    drain(2000, "sweep, filling the cache");

    // the ways that take the second miss are hit one at a time in line order
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 64; set++)
        if ((test_way[set] ^ 2) == way) begin
          post(sweep_qp(round, set, way), 1);
          cycles(6);
        end
    drain(4000, "sweep, hits in line order");

    // paused: the fourth ways fill the window, the ways under test then hold credits alone
    reg_write(REG_CONTROL, 32'h1);
    for (int set = 0; set < 64; set++)
      post(sweep_qp(round, set, test_way[set] ^ 3), 2);
    for (int set = 0; set < 64; set++)
      post(sweep_qp(round, set, test_way[set]), 3);
    wait_doorbells_taken(40);

    // dropped ACKs touch the sibling way and then the other half
    for (int set = 0; set < 64; set++)
      schedule_raw_drop(make_event(sweep_qp(round, set, test_way[set] ^ 1), 0, 0), 0);
    for (int set = 0; set < 64; set++)
      schedule_raw_drop(make_event(sweep_qp(round, set, test_way[set] ^ 2), 0, 0), 0);
    while ((event_queue.size() != 0 || ack_valid) && cycle < max_cycles)
      cycles(1);
    cycles(40);

    // Two misses per set, one set at a time, the second while the first still
    // fills. Each set has two lines free of every pin, so both must be
    // fetched. The second fill is released first, so the next set's first
    // miss takes the fetch entry replayed last and its line becomes the last
    // one cleared, which every line of the cache is in turn over the rounds.
    fill_hold = 1;
    for (int set = 0; set < 64 && errors == 0; set++) begin
      new_qp(sweep_qp(round, set, 4));
      post(sweep_qp(round, set, 4), 1);
      sweep_wait(round, set, 4, 4, 0, "first miss fetched");
      new_qp(sweep_qp(round, set, 5));
      post(sweep_qp(round, set, 5), 1);
      for (int extra = 2; extra <= 4; extra++)
        post(sweep_qp(round, set, 5), extra);
      sweep_wait(round, set, 5, 5, 0, "second miss fetched");
      foreach (fill_queue[i])
        fill_queue[i].due = cycle + (int'(fill_queue[i].image[11:0]) == sweep_qp(round, set, 4) ? 12 : 0);
      fill_hold = 0;
      sweep_wait(round, set, 4, 5, 1, "fills returned");
      cycles(30);
      fill_hold = 1;
    end
    fill_hold = 0;
    reg_write(REG_CONTROL, 32'h0);
    drain(20000, "sweep, pinned lines released");
    check_counters($sformatf("sweep round %0d", round));
  endtask

  // A new bank 0 queue pair misses into an empty way while resident queue
  // pairs of bank 0 issue in every cycle, so its victim read waits for the
  // bank. The first cycle without a descriptor marks the first free bank slot,
  // two cycles earlier by the stage list. The fill moves delay + 1 cycles
  // after the fetch.
  task automatic busy_bank_miss(string name, int qp, int delay, inout int reached);
    int slot;
    new_qp(qp);
    fill_delay_min = delay;
    fill_delay_max = delay;
    probe_start(qp);
    post(qp, 3);
    wait_quiet(qp, 400, {"case ", name});
    probe_qp = -1;
    slot = probe_idle - 2;
    $display("case %s: qp %0d, fetch %0d cycles after the doorbell, fill %0d cycles after the fetch, first free bank slot %0d cycles after the fill, %0d descriptors",
             name, qp, probe_fetch - probe_doorbell, probe_fill - probe_fetch, slot - probe_fill, probe_descriptors);
    if (probe_fetch >= 0 && probe_fill > probe_fetch && slot > probe_fill)
      reached++;
    if (probe_descriptors != 3)
      fail($sformatf("case %s: qp %0d sent %0d descriptors for 3 posted", name, qp, probe_descriptors));
  endtask

  task automatic busy_bank_cases();
    int streamers[$];
    int probed[$];
    int reached;
    int fetches;
    int left;
    int misses;
    int start;
    start = cycle;
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    reg_write(REG_INFLIGHT_LIMIT, 32'd1000);
    fill_delay_min = 8;
    fill_delay_max = 20;
    for (int set = 0; set < 8; set += 2) begin
      new_qp((56 << 6) | set);
      streamers.push_back((56 << 6) | set);
      post((56 << 6) | set, 1);
    end
    drain(4000, "busy bank setup");

    // streamers hold ACKs, so no event takes a bank slot
    foreach (streamers[i]) begin
      hold_acks[streamers[i]] = 1;
      post(streamers[i], 250);
    end
    cycles(40);

    reached = 0;
    probed.push_back((57 << 6) | 8);
    busy_bank_miss("fill_before_victim_read", probed[0], 0, reached);
    if (reached == 0)
      fail("case fill_before_victim_read: the fill never moved before the victim read had a bank slot");

    reached = 0;
    for (int delay = 1; delay <= 12; delay++) begin
      probed.push_back((57 << 6) | (8 + 2 * delay));
      busy_bank_miss("fill_match_before_insert", probed[delay], delay - 1, reached);
    end
    $display("case fill_match_before_insert: fill ahead of the victim read's bank slot for %0d of 12 fill delays", reached);
    if (reached == 0)
      fail("case fill_match_before_insert: no fill delay put the fill ahead of the victim read");
    foreach (streamers[i])
      if (model.credits[streamers[i]] == 0)
        fail($sformatf("busy bank: streamer qp %0d ran dry before the cases ended", streamers[i]));
    foreach (streamers[i]) begin
      hold_acks[streamers[i]] = 0;
      schedule_event(streamers[i], FLAVOR_ACK, (model.next_psn[streamers[i]] - 1) & PSN_MASK, 0);
    end
    fill_delay_min = 8;
    fill_delay_max = 20;
    drain(4000, "busy bank");

    // the first probed line takes a later doorbell as a hit
    fetches = total_fetches;
    post(probed[0], 2);
    drain(2000, "case fill_before_victim_read, later doorbell");
    if (total_fetches != fetches)
      fail("case fill_before_victim_read: a later doorbell fetched the context again");

    // misses into every probed set until each probed line has been reused
    misses = 0;
    do begin
      foreach (probed[i])
        if (model.resident[probed[i]])
          for (int k = 0; k < 2; k++) begin
            new_qp(((40 + misses + k) << 6) | (probed[i] & 63));
            post(((40 + misses + k) << 6) | (probed[i] & 63), 1);
          end
      misses += 2;
      drain(6000, "busy bank eviction pressure");
      left = 0;
      foreach (probed[i])
        if (model.resident[probed[i]])
          left++;
    end while (left != 0 && misses < 8);
    $display("case fill_match_before_insert: %0d of %0d probed lines reused after up to %0d misses per set",
             probed.size() - left, probed.size(), misses);
    if (left != 0)
      fail($sformatf("case fill_match_before_insert: %0d probed lines were never reused under eviction pressure", left));
    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
    check_counters("busy bank");
    $display("case fill_before_victim_read and fill_match_before_insert: %0d core cycles", cycle - start);
  endtask

  function automatic string cycle_list(int cycles_seen[$]);
    string text;
    text = "";
    foreach (cycles_seen[i])
      text = $sformatf("%s %0d", text, cycles_seen[i]);
    return cycles_seen.size() == 0 ? " none" : text;
  endfunction

  // Misses of the given queue pairs, three packets each, while the other
  // bank issues in every cycle. Every fill must take exactly one descriptor
  // slot, after its beat and ahead of the first descriptor of its queue pair,
  // and every descriptor must carry the static fields of its own image.
  task automatic fill_slot_round(int bank, int qps[$]);
    int sent[$];
    int start;
    bit done;
    lost_slots.delete();
    slot_fills.delete();
    slot_fill_qps.delete();
    foreach (qps[i]) begin
      new_qp(qps[i]);
      hold_acks[qps[i]] = 1;
      sent.push_back(qp_descriptors[qps[i]]);
    end
    slot_watch = 1;
    cycles(4);
    fill_hold = qps.size() > 1;
    foreach (qps[i])
      post(qps[i], 3);
    start = cycle;

    // several fills are held until all are fetched, so each is offered as soon as the one before moves
    while (fill_hold && fill_queue.size() < qps.size() && cycle - start < 400)
      cycles(1);
    cycles(fill_delay_max);
    fill_hold = 0;
    do begin
      cycles(1);
      done = 1;
      foreach (qps[i])
        if (qp_descriptors[qps[i]] < sent[i] + 3)
          done = 0;
    end while (!done && cycle - start < 400);
    cycles(20);
    slot_watch = 0;

    foreach (qps[i]) begin
      if (qp_descriptors[qps[i]] != sent[i] + 3)
        fail($sformatf("case fill_beside_issues: qp %0d sent %0d of 3 descriptors", qps[i], qp_descriptors[qps[i]] - sent[i]));
      else if (first_descriptor_data[qps[i]][127:40] != static_descriptor_fields(model.host_static(qps[i])))
        fail($sformatf("case fill_beside_issues: qp %0d first descriptor has static fields %h, its host image gives %h",
                       qps[i], first_descriptor_data[qps[i]][127:40], static_descriptor_fields(model.host_static(qps[i]))));
    end
    if (slot_fills.size() != qps.size() || lost_slots.size() != slot_fills.size()) begin
      fail($sformatf("case fill_beside_issues: bank %0d issuing, %0d descriptor slots lost for %0d fills of %0d misses (fills at cycles%s, slots lost at cycles%s)",
                     bank, lost_slots.size(), slot_fills.size(), qps.size(), cycle_list(slot_fills), cycle_list(lost_slots)));
      return;
    end
    foreach (slot_fills[i]) begin
      int qp;
      qp = slot_fill_qps[i];
      $display("case fill_beside_issues: bank %0d issuing, fill of qp %0d at cycle %0d, slot lost %0d cycles later, first descriptor of qp %0d %0d cycles later",
               bank, qp, slot_fills[i], lost_slots[i] - slot_fills[i], qp, first_descriptor_cycle[qp] - slot_fills[i]);
      if (lost_slots[i] <= slot_fills[i] || lost_slots[i] >= first_descriptor_cycle[qp])
        fail($sformatf("case fill_beside_issues: slot lost at cycle %0d, outside the fill of qp %0d at %0d and its first descriptor at %0d",
                       lost_slots[i], qp, slot_fills[i], first_descriptor_cycle[qp]));
    end
  endtask

  // Four queue pairs of one bank hold their ACKs and issue in every cycle,
  // so any slot without a descriptor is the cost of a fill. Single fills,
  // then three held fills offered back to back, land in the other bank, for
  // either bank in turn.
  task automatic fill_beside_issues();
    int streamers[$];
    int probes[$];
    int start;
    int count;
    start = cycle;
    max_cycles = cycle + 12000;
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    reg_write(REG_INFLIGHT_LIMIT, 32'd1000);
    descriptor_ready_rate = 100;
    fill_delay_min = 10;
    fill_delay_max = 10;
    count = 0;
    for (int bank = 0; bank < 2; bank++) begin
      streamers.delete();
      for (int i = 0; i < 4; i++) begin
        streamers.push_back(free_qp(16 + 2 * i + bank));
        new_qp(streamers[i]);
        post(streamers[i], 1);
      end
      drain(4000, "case fill_beside_issues, set-up");
      foreach (streamers[i]) begin
        hold_acks[streamers[i]] = 1;
        post(streamers[i], 200);
      end
      cycles(40);

      for (int round = 0; round < 4; round++) begin
        probes.delete();
        probes.push_back(free_qp(40 + 4 * round + 1 - bank));
        if (round == 3) begin
          probes.push_back(free_qp(42 + 4 * round + 1 - bank));
          probes.push_back(free_qp(44 + 4 * round + 1 - bank));
        end
        fill_slot_round(bank, probes);
        count += probes.size();
      end
      foreach (streamers[i])
        if (model.credits[streamers[i]] == 0)
          fail($sformatf("case fill_beside_issues: streamer qp %0d ran dry before the fills ended", streamers[i]));

      foreach (qp_list[i])
        if (hold_acks[qp_list[i]]) begin
          hold_acks[qp_list[i]] = 0;
          ack_all(qp_list[i]);
        end
      drain(4000, "case fill_beside_issues");
    end
    reg_write(REG_INFLIGHT_LIMIT, 32'h40);
    check_counters("case fill_beside_issues");
    $display("case fill_beside_issues: %0d fills, %0d core cycles", count, cycle - start);
  endtask

  // Ways 0 to 2 of a set hold credits while paused, with the window full, and
  // a miss takes the idle way 3, which was the last line filled. While its
  // fill is held, a second miss of the set has no victim and must wait.
  task automatic filling_line_kept();
    int set;
    int ways[4];
    int fillers[$];
    int filling;
    int pressing;
    int start;
    int moved;
    int fetched;
    start = cycle;
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    descriptor_ready_rate = 100;
    fetch_ready_rate = 100;
    fill_delay_min = 8;
    fill_delay_max = 20;
    set = 27;

    // residents of other sets, more than the window holds
    for (int i = 0; i < 36; i++) begin
      fillers.push_back(free_qp((set + 1 + i) % 64));
      new_qp(fillers[i]);
      post(fillers[i], 1);
    end
    drain(6000, "case filling_line_kept, set-up");

    // after the reset the k-th miss of the set takes way k
    for (int k = 0; k < 4; k++) begin
      ways[k] = free_qp(set);
      new_qp(ways[k]);
      post(ways[k], 1);
      drain(4000, "case filling_line_kept, set-up");
    end

    reg_write(REG_CONTROL, 32'h1);
    foreach (fillers[i])
      post(fillers[i], 2);
    for (int k = 0; k < 3; k++)
      post(ways[k], 2);
    wait_doorbells_taken(40);

    // the miss evicts way 3 and its fill is held
    fill_hold = 1;
    filling = free_qp(set);
    new_qp(filling);
    post(filling, 1);
    moved = cycle;
    while (!model.fetching[filling] && cycle - moved < 400)
      cycles(1);
    if (!model.fetching[filling] || model.resident[ways[3]])
      fail($sformatf("case filling_line_kept: the miss of qp %0d was not fetched in place of the idle qp %0d of way 3 (fetching %0d, way 3 resident %0d)",
                     filling, ways[3], model.fetching[filling], model.resident[ways[3]]));

    pressing = free_qp(set);
    new_qp(pressing);
    post(pressing, 1);
    wait_doorbells_moved(pressing, 100, "case filling_line_kept");
    moved = cycle;
    cycles(200);
    if (qp_requests[pressing] != 0 || qp_requests[filling] != 1)
      fail($sformatf("case filling_line_kept: %0d requests of qp %0d and %0d of qp %0d moved while ways 0 to 2 of set %0d held credits and the fill of qp %0d into way 3 was held, so a filling line was chosen as a victim",
                     qp_requests[pressing], pressing, qp_requests[filling] - 1, filling, set, filling));

    // the set frees up once the fill lands and the pause ends
    fill_hold = 0;
    while (!model.resident[filling] && cycle - moved < 600)
      cycles(1);
    reg_write(REG_CONTROL, 32'h0);
    while (!model.fetching[pressing] && !model.resident[pressing] && cycle - moved < 2000)
      cycles(1);
    fetched = cycle;
    drain(6000, "case filling_line_kept");
    if (qp_fetches[pressing] != 1 || qp_fetches[filling] != 1)
      fail($sformatf("case filling_line_kept: qp %0d fetched %0d times and qp %0d %0d times, once each expected",
                     pressing, qp_fetches[pressing], filling, qp_fetches[filling]));
    check_counters("case filling_line_kept");
    $display("case filling_line_kept: set %0d, qp %0d filling in way 3, qp %0d fetched %0d cycles after its doorbell, %0d core cycles",
             set, filling, pressing, fetched - moved, cycle - start);
  endtask

  task automatic test_miss();
    int group[8];
    max_cycles = 80000;
    filling_line_kept();

    // parked doorbells and fills out of order
    add_qps(200, 48, 0, 24'hff_ffff);
    fill_delay_min = 30;
    fill_delay_max = 300;
    for (int round = 0; round < 3; round++)
      foreach (qp_list[i])
        post(qp_list[i], random_range(1, 6));
    drain(20000, "out-of-order fills");

    // a fill nobody asked for
    begin
      fill_item_t item;
      item.due = cycle;
      item.image = model.fill_image(4001);
      fill_queue.push_back(item);
      item.image = model.fill_image(qp_list[0]);
      fill_queue.push_back(item);
    end
    drain(2000, "unsolicited fills");
    if (model.fills_unmatched != 2)
      fail($sformatf("bench: %0d unmatched fills counted, expected 2", model.fills_unmatched));
    check_counters("unmatched fills");
    clear_error_status();

    // more queue pairs than lines: eviction, write-back and refetch
    add_qps(300, 420, 0, 24'hff_ffff);
    fill_delay_min = 10;
    fill_delay_max = 120;
    doorbell_count_min = 1;
    doorbell_count_max = 6;
    doorbell_target = 8;
    ack_delay_min = 4;
    ack_delay_max = 30;
    nak_rate = 10;
    timeout_rate = 5;
    run_traffic(9000);
    drain(20000, "eviction");
    if (total_writebacks == 0)
      fail("no write-back happened in the eviction phase");
    if (model.static_refetched_retransmits == 0)
      fail($sformatf("bench: eviction phase resent no packet of a line filled again (%0d descriptors of such lines)",
                     model.static_refetched));

    // one set under either index: low or high six bits of the qp
    fill_delay_min = 10;
    fill_delay_max = 30;
    for (int i = 0; i < 8; i++)
      group[i] = ((i + 1) << 6) | 45;
    same_set_race(group);
    for (int i = 0; i < 8; i++)
      group[i] = (50 << 6) | (i + 1);
    same_set_race(group);
    parked_full();
    parked_every_entry();
    pinned_pressure();
    fill_race((50 << 6) | 9, 1);
    fill_race((9 << 6) | 45, 64);
    fill_race(3000, 1);
    check_counters("miss");
    for (int round = 0; round < 4; round++)
      sweep_round(round);
    busy_bank_cases();
  endtask

  task automatic retire_start(int qp, int late = 0);
    retire_open = 1;
    model.retire_write(qp, late);
    reg_write(REG_RETIRE, 32'(qp));
  endtask

  // the retire has been applied once STATUS[1] reads 0
  task automatic retire_wait(int qp, int limit, string where);
    logic [31:0] value;
    int start;
    bit done;
    start = cycle;
    done = 0;
    while (!done && cycle - start < limit) begin
      reg_read(REG_STATUS, value);
      done = !value[1];
    end
    if (!done)
      fail($sformatf("%s: STATUS[1] still 1 %0d cycles after the RETIRE write for qp %0d", where, cycle - start, qp));
    if (done && model.fetching[qp])
      fail($sformatf("%s: STATUS[1] read 0 while the fetch of qp %0d had not been filled", where, qp));
    if (done && held_fetch && int'(held_fetch_data[11:0]) == qp)
      fail($sformatf("%s: STATUS[1] read 0 while a request of qp %0d (%h) waited on the fetch link", where, qp, held_fetch_data));
    model.retire_done(qp);
    retire_open = 0;
  endtask

  task automatic events_settled(int qp);
    while ((scheduled_events[qp] != 0 || (ack_valid && int'(ack_data[11:0]) == qp) || cycle < last_event_cycle[qp] + 100) &&
           cycle < max_cycles)
      cycles(1);
  endtask

  // Four queue pairs of one set keep packets in flight against a peer that
  // never answers, so a doorbell for a fifth queue pair of the set holds the
  // intake until one of the four is retired.
  task automatic retire_cases();
    int set;
    int stuck[4];
    int blocked;
    int second;
    int healthy;
    int pending;
    int absent;
    int sent;
    int fetched;
    int start;
    int new_psn;
    int resent;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [191:0] image;
    bit error;
    start = cycle;
    set = 30;
    for (int i = 0; i < 4; i++) begin
      stuck[i] = ((40 + i) << 6) | set;
      new_qp(stuck[i]);
      directed[stuck[i]] = 1;
      post(stuck[i], 1);
    end
    blocked = (44 << 6) | set;
    new_qp(blocked);
    directed[blocked] = 1;
    second = (46 << 6) | set;
    new_qp(second);
    directed[second] = 1;
    healthy = -1;
    foreach (qp_list[i])
      if (healthy < 0 && model.resident[qp_list[i]] && (qp_list[i] & 63) != set)
        healthy = qp_list[i];
    directed[healthy] = 1;
    drain(4000, "case retire setup");

    // timeouts send the packets again and again
    foreach (stuck[i]) begin
      hold_acks[stuck[i]] = 1;
      post(stuck[i], 24);
      silent_qps.push_back(stuck[i]);
    end
    cycles(400);
    sent = qp_descriptors[healthy];
    post(blocked, 3);
    post(second, 2);
    post(healthy, 5);
    cycles(500);
    if (qp_descriptors[healthy] != sent)
      fail($sformatf("case retire_blocked: qp %0d sent %0d descriptors while the doorbell ahead of it, for qp %0d, had no victim in set %0d",
                     healthy, qp_descriptors[healthy] - sent, blocked, set));
    if (qp_fetches[blocked] != 0 || qp_fetches[second] != 0)
      fail($sformatf("case retire_blocked: qp %0d or %0d was fetched while every line of their set held packets in flight", blocked, second));

    // retire one of the four; no write-back may follow for it
    silent_qps.delete();
    for (int i = 1; i < 4; i++)
      silent_qps.push_back(stuck[i]);
    events_settled(stuck[0]);
    retire_start(stuck[0]);
    retire_wait(stuck[0], 3000, "case retire_blocked");
    wait_descriptors(healthy, sent + 5, 1500);
    wait_descriptors(blocked, 3, 100);
    wait_descriptors(second, 2, 100);
    if (qp_descriptors[healthy] != sent + 5 || qp_descriptors[blocked] != 3 || qp_descriptors[second] != 2)
      fail($sformatf("case retire_blocked: after the retire of qp %0d, qp %0d sent %0d of 5, qp %0d %0d of 3 and qp %0d %0d of 2",
                     stuck[0], healthy, qp_descriptors[healthy] - sent, blocked, qp_descriptors[blocked], second, qp_descriptors[second]));

    // events for the retired queue pair are dropped as not resident
    schedule_raw_drop(make_event(stuck[0], 0, model.next_psn[stuck[0]] - 1), 0);
    schedule_raw_drop(make_event(stuck[0], 2, 0), 0);
    events_settled(stuck[0]);
    reg_expect(REG_EVENTS_DROPPED, 32'(model.events_dropped), "case retire_blocked: EVENTS_DROPPED after an ACK and a timeout for the retired queue pair");

    // a retire of a queue pair being fetched waits for the fill and the replays
    pending = (45 << 6) | (set + 1);
    new_qp(pending);
    directed[pending] = 1;
    hold_acks[pending] = 1;
    fill_hold = 1;
    post(pending, 2);
    post(pending, 3);
    post(pending, 1);
    while (!model.fetching[pending] && cycle < max_cycles)
      cycles(1);
    probe_start(pending);
    retire_start(pending);
    for (int i = 0; i < 4; i++) begin
      cycles(60);
      reg_read(REG_STATUS, value);
      if (!value[1])
        fail($sformatf("case retire_fetch: STATUS[1] read 0 while the fill of qp %0d was still held by the context DMA", pending));
    end

    // a second RETIRE while one is open is refused
    fetched = qp_fetches[healthy];
    ahb_access(1, REG_RETIRE, 32'(healthy), 3'd2, rdata, error);
    if (!error)
      fail($sformatf("case retire_busy: a RETIRE write for qp %0d while STATUS[1] was 1 completed OKAY", healthy));
    fill_hold = 0;
    retire_wait(pending, 3000, "case retire_fetch");
    if (probe_fill < 0)
      fail($sformatf("case retire_fetch: STATUS[1] read 0 before the fill of qp %0d moved", pending));
    $display("case retire_fetch: qp %0d sent %0d descriptors between its fill and the retire", pending, probe_descriptors);
    probe_qp = -1;
    hold_acks[pending] = 0;

    // the refused retire left its queue pair resident
    sent = qp_descriptors[healthy];
    post(healthy, 4);
    wait_descriptors(healthy, sent + 4, 400);
    if (qp_descriptors[healthy] != sent + 4 || qp_fetches[healthy] != fetched)
      fail($sformatf("case retire_busy: after the refused RETIRE, qp %0d sent %0d of 4 with %0d fetches",
                     healthy, qp_descriptors[healthy] - sent, qp_fetches[healthy] - fetched));

    // the other three answer again
    silent_qps.delete();
    for (int i = 1; i < 4; i++)
      hold_acks[stuck[i]] = 0;
    drain(8000, "case retire, stuck queue pairs answered");

    // a retire of a queue pair that is neither resident nor fetched leaves its set alone
    absent = (62 << 6) | set;
    retire_start(absent);
    retire_wait(absent, 2000, "case retire_absent");
    check_counters("case retire_absent");
    fetched = 0;
    for (int i = 1; i < 4; i++) begin
      fetched += qp_fetches[stuck[i]];
      post(stuck[i], 2);
    end
    drain(4000, "case retire_absent");
    for (int i = 1; i < 4; i++)
      fetched -= qp_fetches[stuck[i]];
    if (fetched != 0)
      fail($sformatf("case retire_absent: %0d queue pairs of set %0d were fetched again after the retire of qp %0d, which was not resident",
                     -fetched, set, absent));

    // the retired number comes back with a new image
    new_psn = random_range(0, 24'hff_ffff);
    model.set_host_image(stuck[0], new_psn);
    image = model.host_static(stuck[0]);
    first_descriptor_cycle[stuck[0]] = -1;
    fetched = qp_fetches[stuck[0]];
    sent = qp_descriptors[stuck[0]];
    post(stuck[0], 4);
    wait_descriptors(stuck[0], sent + 4, 1000);
    if (qp_descriptors[stuck[0]] != sent + 4 || qp_fetches[stuck[0]] != fetched + 1)
      fail($sformatf("case retire_reuse: qp %0d sent %0d of 4 with %0d fetches after it was set up again",
                     stuck[0], qp_descriptors[stuck[0]] - sent, qp_fetches[stuck[0]] - fetched));
    else if (int'(first_descriptor_data[stuck[0]][39:16]) != new_psn || first_descriptor_data[stuck[0]][127:76] != image[159:108])
      fail($sformatf("case retire_reuse: qp %0d first descriptor psn %06h WQE page %h, the new image has psn %06h WQE page %h",
                     stuck[0], first_descriptor_data[stuck[0]][39:16], first_descriptor_data[stuck[0]][127:76], new_psn, image[159:108]));

    // the four packets are sent again from the new image after a timeout
    resent = model.static_new_image_retransmits;
    schedule_event(stuck[0], FLAVOR_TIMEOUT, 0, 0);
    wait_descriptors(stuck[0], sent + 8, 1000);
    if (model.static_new_image_retransmits - resent != 4)
      fail($sformatf("case retire_reuse: qp %0d resent %0d of 4 packets after a timeout", stuck[0], model.static_new_image_retransmits - resent));
    hold_acks[stuck[0]] = 0;
    ack_all(stuck[0]);
    drain(4000, "case retire_reuse");
    check_counters("case retire");
    $display("case retire: %0d core cycles", cycle - start);
  endtask

  // fresh queue pairs of consecutive sets miss with one packet each, and
  // their fills are held, so every fetch entry stays taken
  task automatic fetches_held(int count, int first_set, ref int held[$]);
    int start;
    int fetching;
    held.delete();
    fill_hold = 1;
    for (int i = 0; i < count; i++) begin
      int qp;
      qp = free_qp((first_set + i) % 64);
      new_qp(qp);
      directed[qp] = 1;
      held.push_back(qp);
      post(qp, 1);
    end
    start = cycle;
    do begin
      cycles(1);
      fetching = 0;
      foreach (held[i])
        if (model.fetching[held[i]])
          fetching++;
    end while (fetching < count && cycle - start < 400);
    if (fetching < count)
      fail($sformatf("case retire_late_doorbells: %0d of %0d misses fetched with every fill held", fetching, count));
  endtask

  task automatic wait_doorbells_moved(int qp, int limit, string where);
    int start;
    start = cycle;
    while (queued_count[qp] != 0 && cycle - start < limit)
      cycles(1);
    if (queued_count[qp] != 0)
      fail($sformatf("%s: doorbells of qp %0d still on the port after %0d cycles", where, qp, limit));
  endtask

  // the host sets up a retired queue pair again with a new image
  task automatic retire_reuse_check(int qp, string where);
    int new_psn;
    int fetched;
    int sent;
    logic [191:0] image;
    new_psn = random_range(0, 24'hff_ffff);
    model.set_host_image(qp, new_psn);
    image = model.host_static(qp);
    first_descriptor_cycle[qp] = -1;
    hold_acks[qp] = 0;
    fetched = qp_fetches[qp];
    sent = qp_descriptors[qp];
    post(qp, 3);
    wait_descriptors(qp, sent + 3, 1000);
    if (qp_descriptors[qp] != sent + 3 || qp_fetches[qp] != fetched + 1)
      fail($sformatf("%s: qp %0d sent %0d of 3 with %0d fetches after it was set up again",
                     where, qp, qp_descriptors[qp] - sent, qp_fetches[qp] - fetched));
    else if (int'(first_descriptor_data[qp][39:16]) != new_psn || first_descriptor_data[qp][127:76] != image[159:108])
      fail($sformatf("%s: qp %0d first descriptor psn %06h WQE page %h, the new image has psn %06h WQE page %h",
                     where, qp, first_descriptor_data[qp][39:16], first_descriptor_data[qp][127:76], new_psn, image[159:108]));
  endtask

  // Doorbells of a queue pair that moved before its RETIRE write but had
  // no lookup yet. Behind a head that waits for a fetch entry they are
  // dropped when they reach the head, after STATUS[1] has fallen. A head
  // of the queue pair whose lookup is retried is dropped at its retry. A
  // doorbell let through at about the time of the retire is either applied
  // before it or dropped, and the rounds accept both.
  task automatic retire_late_doorbells();
    int held[$];
    int late;
    int probe;
    int head;
    int start;
    int base;
    int requests;
    int sent;
    string outcomes;
    logic [31:0] value;
    start = cycle;
    max_cycles = cycle + 30000;
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    descriptor_ready_rate = 100;
    fetch_ready_rate = 100;
    fill_delay_min = 10;
    fill_delay_max = 30;

    // two doorbells of a resident queue pair behind a head with no fetch entry
    late = free_qp(50);
    new_qp(late);
    directed[late] = 1;
    probe = free_qp(51);
    new_qp(probe);
    directed[probe] = 1;
    post(late, 2);
    post(probe, 1);
    drain(4000, "case retire_late_doorbells setup");
    fetches_held(16, 0, held);
    head = free_qp(40);
    new_qp(head);
    directed[head] = 1;
    sent = qp_descriptors[probe];
    post(head, 1);
    post(late, 3);
    post(late, 4);
    post(probe, 1);
    wait_doorbells_moved(late, 100, "case retire_late_doorbells setup");
    cycles(30);
    if (qp_requests[head] != 0 || qp_descriptors[probe] != sent)
      fail($sformatf("case retire_late_doorbells setup: qp %0d was fetched or qp %0d sent while all 16 fetches were held",
                     head, probe));
    base = model.doorbells_dropped;
    requests = qp_requests[late];
    retire_start(late, 2);
    retire_wait(late, 1500, "case retire_late_doorbells, behind a waiting head");
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base),
               $sformatf("case retire_late_doorbells: DOORBELLS_DROPPED while both doorbells of qp %0d still wait behind the head", late));
    reg_expect(REG_ERROR_STATUS, 32'h0,
               $sformatf("case retire_late_doorbells: ERROR_STATUS while both doorbells of qp %0d still wait behind the head", late));
    fill_hold = 0;
    wait_descriptors(probe, sent + 1, 1000);
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2),
               $sformatf("case retire_late_doorbells: DOORBELLS_DROPPED after the two doorbells of qp %0d reached the head", late));
    reg_expect(REG_ERROR_STATUS, 32'h1,
               $sformatf("case retire_late_doorbells: ERROR_STATUS after the two doorbells of qp %0d reached the head", late));
    drain(4000, "case retire_late_doorbells, behind a waiting head");
    if (qp_requests[late] != requests)
      fail($sformatf("case retire_late_doorbells: %0d requests of qp %0d moved after STATUS[1] read 0 for its retire",
                     qp_requests[late] - requests, late));
    check_counters("case retire_late_doorbells, behind a waiting head");
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, "case retire_late_doorbells, behind a waiting head");

    // the retried head is itself a doorbell of the retired queue pair
    late = free_qp(52);
    new_qp(late);
    directed[late] = 1;
    fetches_held(16, 16, held);
    sent = qp_descriptors[probe];
    post(late, 2);
    post(late, 5);
    post(probe, 1);
    wait_doorbells_moved(late, 100, "case retire_late_doorbells setup");
    cycles(30);
    if (qp_requests[late] != 0 || qp_descriptors[probe] != sent)
      fail($sformatf("case retire_late_doorbells setup: qp %0d was fetched or qp %0d sent while all 16 fetches were held",
                     late, probe));
    base = model.doorbells_dropped;
    retire_start(late, 2);
    retire_wait(late, 1500, "case retire_late_doorbells, retried head");
    wait_descriptors(probe, sent + 1, 300);
    if (qp_descriptors[probe] != sent + 1)
      fail($sformatf("case retire_late_doorbells: qp %0d sent nothing in 300 cycles after the retire, held behind the retried head doorbell of qp %0d",
                     probe, late));
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2),
               $sformatf("case retire_late_doorbells: DOORBELLS_DROPPED after the retried head of qp %0d and the doorbell behind it", late));
    reg_expect(REG_ERROR_STATUS, 32'h1,
               $sformatf("case retire_late_doorbells: ERROR_STATUS after the retried head of qp %0d and the doorbell behind it", late));
    fill_hold = 0;
    drain(4000, "case retire_late_doorbells, retried head");
    if (qp_requests[late] != 0)
      fail($sformatf("case retire_late_doorbells: %0d requests of qp %0d moved, whose only doorbells were dropped by its retire",
                     qp_requests[late], late));
    check_counters("case retire_late_doorbells, retried head");
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, "case retire_late_doorbells, retried head");

    // a fetch entry frees at about the time the retire reaches the lookup
    outcomes = "";
    for (int round = 0; round < 8; round++) begin
      int id;
      int fetched;
      late = free_qp(53 + round);
      new_qp(late);
      directed[late] = 1;
      hold_acks[late] = 1;
      fetches_held(16, 8 * round, held);
      fill_delay_min = 0;
      fill_delay_max = 0;
      post(late, 1);
      wait_doorbells_moved(late, 100, "case retire_late_doorbells setup");
      cycles(30);
      base = model.doorbells_dropped;
      fetched = qp_fetches[late];
      retire_open = 1;
      model.retire_write(late, 1);
      id = ahb_post(1, REG_RETIRE, 12'(late), 3'd2);
      cycles(round);
      fill_hold = 0;
      ahb_wait(id);
      if (ahb_result_error[id])
        fail($sformatf("case retire_late_doorbells: RETIRE write for qp %0d got ERROR", late));
      retire_wait(late, 1500, "case retire_late_doorbells, race");
      fill_delay_min = 10;
      fill_delay_max = 30;
      drain(4000, "case retire_late_doorbells, race");
      reg_read(REG_DOORBELLS_DROPPED, value);
      if (int'(value) - base + qp_fetches[late] - fetched != 1)
        fail($sformatf("case retire_late_doorbells: the doorbell of qp %0d, with the fills released %0d cycles after its RETIRE write was posted, was dropped %0d times and fetched %0d times, expected one of the two",
                       late, round, int'(value) - base, qp_fetches[late] - fetched));
      outcomes = {outcomes, qp_fetches[late] != fetched ? " applied" : " dropped"};
      check_counters("case retire_late_doorbells, race");
      model.late_doorbells_settled();
      clear_error_status();
    end
    $display("case retire_late_doorbells: retried heads, fills released 0 to 7 cycles after the RETIRE write was posted:%s", outcomes);
    $display("case retire_late_doorbells: %0d core cycles", cycle - start);
  endtask

  task automatic write_back_offered(int qp, string where);
    int start;
    start = cycle;
    while (!(held_fetch && held_fetch_data[13:12] == 2'd2 && int'(held_fetch_data[11:0]) == qp) && cycle - start < 200)
      cycles(1);
    if (!(held_fetch && held_fetch_data[13:12] == 2'd2 && int'(held_fetch_data[11:0]) == qp))
      fail($sformatf("%s: no write-back of qp %0d offered within 200 cycles", where, qp));
  endtask

  // The retire of a queue pair whose write-back waits, with fetch_ready low,
  // must not end before the write-back has moved.
  task automatic retire_write_back_round(int qp, string where);
    logic [31:0] value;
    int requests;
    bit busy;
    requests = qp_requests[qp];
    retire_start(qp);
    busy = 1;
    for (int i = 0; i < 5 && busy; i++) begin
      cycles(60);
      reg_read(REG_STATUS, value);
      busy = value[1];
    end
    if (!busy)
      fail($sformatf("case retire_pending_write_back: STATUS[1] read 0 while the write-back of qp %0d waited %s with fetch_ready low",
                     qp, where));
    else if (qp_requests[qp] != requests)
      fail($sformatf("case retire_pending_write_back: a request of qp %0d moved with fetch_ready low", qp));

    // a retire that ended early is taken as ended, so the write-back is judged after it
    if (busy)
      fetch_ready_rate = 100;
    retire_wait(qp, 1000, "case retire_pending_write_back");
    fetch_ready_rate = 100;
    cycles(10);
    if (qp_requests[qp] != requests + 1)
      fail($sformatf("case retire_pending_write_back: %0d requests of qp %0d moved before STATUS[1] read 0, expected its write-back alone",
                     qp_requests[qp] - requests, qp));
    requests = qp_requests[qp];
    drain(4000, "case retire_pending_write_back");
    if (qp_requests[qp] != requests)
      fail($sformatf("case retire_pending_write_back: %0d requests of qp %0d moved after STATUS[1] read 0 for its retire",
                     qp_requests[qp] - requests, qp));
  endtask

  // Three ways of a set hold packets in flight, so a miss to the set takes
  // the fourth, idle way. Its write-back waits on the link first, then in
  // the block behind another fetch.
  task automatic retire_pending_write_back();
    int set;
    int idle;
    int first;
    int miss;
    int other;
    int pinned[3];
    int start;
    int sent;
    start = cycle;
    max_cycles = cycle + 20000;
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    descriptor_ready_rate = 100;
    fetch_ready_rate = 100;
    fill_delay_min = 10;
    fill_delay_max = 30;
    set = 20;
    idle = free_qp(set);
    new_qp(idle);
    directed[idle] = 1;
    post(idle, 1);
    drain(4000, "case retire_pending_write_back setup");
    for (int i = 0; i < 3; i++) begin
      pinned[i] = free_qp(set);
      new_qp(pinned[i]);
      directed[pinned[i]] = 1;
      post(pinned[i], 1);
      drain(4000, "case retire_pending_write_back setup");
    end
    for (int i = 0; i < 3; i++) begin
      hold_acks[pinned[i]] = 1;
      sent = qp_descriptors[pinned[i]];
      post(pinned[i], 2);
      wait_descriptors(pinned[i], sent + 2, 400);
    end

    // the write-back waits on the link
    fetch_ready_rate = 0;
    cycles(4);
    miss = free_qp(set);
    new_qp(miss);
    directed[miss] = 1;
    post(miss, 1);
    write_back_offered(idle, "case retire_pending_write_back setup");
    retire_write_back_round(idle, "on the fetch link");
    first = idle;

    // the write-back waits in the block behind the fetch of another set
    wait_quiet(miss, 1000, "case retire_pending_write_back setup");
    fetch_ready_rate = 0;
    cycles(4);
    other = free_qp(set + 1);
    new_qp(other);
    directed[other] = 1;
    post(other, 1);
    while (!(held_fetch && int'(held_fetch_data[11:0]) == other) && cycle < max_cycles)
      cycles(1);
    idle = miss;
    miss = free_qp(set);
    new_qp(miss);
    directed[miss] = 1;
    post(miss, 1);
    wait_doorbells_moved(miss, 100, "case retire_pending_write_back setup");
    cycles(40);
    retire_write_back_round(idle, $sformatf("behind the fetch of qp %0d", other));

    foreach (pinned[i]) begin
      hold_acks[pinned[i]] = 0;
      ack_all(pinned[i]);
    end
    drain(4000, "case retire_pending_write_back");
    retire_reuse_check(first, "case retire_pending_write_back");
    retire_reuse_check(idle, "case retire_pending_write_back");
    check_counters("case retire_pending_write_back");
    $display("case retire_pending_write_back: %0d core cycles", cycle - start);
  endtask

  // a fresh core with a resident idle queue pair for the late doorbells and one for the probe
  task automatic late_doorbells_setup(int late_set, int probe_set, output int late, output int probe, input string where);
    reset_core_only(8);
    core_start(1000);
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    descriptor_ready_rate = 100;
    fetch_ready_rate = 100;
    fill_delay_min = 10;
    fill_delay_max = 30;
    late = free_qp(late_set);
    new_qp(late);
    directed[late] = 1;
    probe = free_qp(probe_set);
    new_qp(probe);
    directed[probe] = 1;
    post(late, 2);
    post(probe, 1);
    drain(4000, where);
  endtask

  // four queue pairs of the set keep packets in flight, so the set has no victim
  task automatic set_pinned(int set, ref int pinned[4], input bit hold);
    foreach (pinned[i]) begin
      int sent;
      if (pinned[i] < 0) begin
        pinned[i] = free_qp(set);
        new_qp(pinned[i]);
        directed[pinned[i]] = 1;
      end
      hold_acks[pinned[i]] = hold;
      if (hold) begin
        sent = qp_descriptors[pinned[i]];
        post(pinned[i], 2);
        wait_descriptors(pinned[i], sent + 2, 600);
      end else begin
        ack_all(pinned[i]);
      end
    end
  endtask

  // Late doorbells of a retired queue pair behind a head doorbell whose set
  // has no victim. The retire does not wait for the intake, so STATUS[1]
  // falls while the head still waits, and the late doorbells are dropped and
  // counted when they reach the head. A retried head of the retired queue
  // pair itself is dropped at its retry and frees the intake.
  task automatic retire_late_no_victim();
    int late;
    int probe;
    int head;
    int set;
    int pinned[4];
    int base;
    int requests;
    int sent;
    int start;
    string where;
    start = cycle;
    max_cycles = cycle + 20000;
    set = 24;
    foreach (pinned[i])
      pinned[i] = -1;
    late_doorbells_setup(25, 26, late, probe, "case retire_late_no_victim setup");

    // two doorbells of a resident queue pair behind the head
    where = "case retire_late_no_victim, behind a head with no victim";
    set_pinned(set, pinned, 1);
    head = free_qp(set);
    new_qp(head);
    directed[head] = 1;
    sent = qp_descriptors[probe];
    post(head, 1);
    post(late, 3);
    post(late, 4);
    post(probe, 1);
    wait_doorbells_moved(late, 100, where);
    cycles(30);
    if (qp_requests[head] != 0 || qp_descriptors[probe] != sent)
      fail($sformatf("%s: qp %0d was fetched or qp %0d sent while every way of set %0d held packets in flight", where, head, probe, set));
    base = model.doorbells_dropped;
    requests = qp_requests[late];
    retire_start(late, 2);
    retire_wait(late, 1500, where);
    cycles(30);
    if (qp_requests[head] != 0)
      fail($sformatf("%s: qp %0d was fetched before its set had a victim", where, head));
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base), $sformatf("%s: DOORBELLS_DROPPED while both doorbells of qp %0d still wait", where, late));
    reg_expect(REG_ERROR_STATUS, 32'h0, $sformatf("%s: ERROR_STATUS while both doorbells of qp %0d still wait", where, late));
    set_pinned(set, pinned, 0);
    wait_descriptors(probe, sent + 1, 1000);
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2), $sformatf("%s: DOORBELLS_DROPPED after the two doorbells of qp %0d reached the head", where, late));
    reg_expect(REG_ERROR_STATUS, 32'h1, $sformatf("%s: ERROR_STATUS after the two doorbells of qp %0d reached the head", where, late));
    drain(4000, where);
    if (qp_requests[late] != requests)
      fail($sformatf("%s: %0d requests of qp %0d moved after STATUS[1] read 0 for its retire", where, qp_requests[late] - requests, late));
    if (qp_descriptors[head] != 1)
      fail($sformatf("%s: qp %0d sent %0d of 1 packets once its set had a victim", where, head, qp_descriptors[head]));
    check_counters(where);
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, where);

    // the head is a doorbell of the retired queue pair, with one more behind it
    where = "case retire_late_no_victim, retried head";
    set_pinned(set, pinned, 1);
    late = free_qp(set);
    new_qp(late);
    directed[late] = 1;
    sent = qp_descriptors[probe];
    post(late, 2);
    post(late, 5);
    post(probe, 1);
    wait_doorbells_moved(late, 100, where);
    cycles(30);
    if (qp_requests[late] != 0 || qp_descriptors[probe] != sent)
      fail($sformatf("%s: qp %0d was fetched or qp %0d sent while every way of set %0d held packets in flight", where, late, probe, set));
    base = model.doorbells_dropped;
    retire_start(late, 2);
    retire_wait(late, 1500, where);
    wait_descriptors(probe, sent + 1, 300);
    if (qp_descriptors[probe] != sent + 1)
      fail($sformatf("%s: qp %0d sent nothing in 300 cycles after the retire, held behind the retried head doorbell of qp %0d", where, probe, late));
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2), $sformatf("%s: DOORBELLS_DROPPED after the retried head of qp %0d and the doorbell behind it", where, late));
    reg_expect(REG_ERROR_STATUS, 32'h1, $sformatf("%s: ERROR_STATUS after the retried head of qp %0d and the doorbell behind it", where, late));
    set_pinned(set, pinned, 0);
    drain(4000, where);
    if (qp_requests[late] != 0)
      fail($sformatf("%s: %0d requests of qp %0d moved, whose only doorbells were dropped by its retire", where, qp_requests[late], late));
    check_counters(where);
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, where);
    $display("case retire_late_no_victim: %0d core cycles", cycle - start);
  endtask

  // Late doorbells of a retired queue pair behind a head doorbell whose
  // queue pair has its 16 parked slots full while its fill is held. STATUS[1]
  // falls while the head waits, and the late doorbells are counted when they
  // reach it. A retried head of the retired queue pair itself is dropped at
  // its retry, while the retire waits for the fill and the replays.
  task automatic retire_late_parked_full();
    int late;
    int probe;
    int head;
    int base;
    int requests;
    int sent;
    int start;
    string where;
    logic [31:0] value;
    start = cycle;
    max_cycles = cycle + 20000;
    late_doorbells_setup(33, 34, late, probe, "case retire_late_parked_full setup");

    // two doorbells of a resident queue pair behind the head
    where = "case retire_late_parked_full, behind a head with its parked slots full";
    head = free_qp(32);
    new_qp(head);
    directed[head] = 1;
    fill_hold = 1;
    for (int i = 0; i < 17; i++)
      post(head, 1);
    wait_doorbells_moved(head, 200, where);
    sent = qp_descriptors[probe];
    post(late, 3);
    post(late, 4);
    post(probe, 1);
    wait_doorbells_moved(late, 100, where);
    cycles(30);
    if (qp_descriptors[probe] != sent)
      fail($sformatf("%s: qp %0d sent while the 17th doorbell of qp %0d waited for a parked slot", where, probe, head));
    base = model.doorbells_dropped;
    requests = qp_requests[late];
    retire_start(late, 2);
    retire_wait(late, 1500, where);
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base), $sformatf("%s: DOORBELLS_DROPPED while both doorbells of qp %0d still wait", where, late));
    reg_expect(REG_ERROR_STATUS, 32'h0, $sformatf("%s: ERROR_STATUS while both doorbells of qp %0d still wait", where, late));
    fill_hold = 0;
    wait_descriptors(probe, sent + 1, 1000);
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2), $sformatf("%s: DOORBELLS_DROPPED after the two doorbells of qp %0d reached the head", where, late));
    reg_expect(REG_ERROR_STATUS, 32'h1, $sformatf("%s: ERROR_STATUS after the two doorbells of qp %0d reached the head", where, late));
    drain(4000, where);
    if (qp_requests[late] != requests)
      fail($sformatf("%s: %0d requests of qp %0d moved after STATUS[1] read 0 for its retire", where, qp_requests[late] - requests, late));
    if (qp_descriptors[head] != 17)
      fail($sformatf("%s: qp %0d sent %0d of the 17 packets of its doorbells", where, head, qp_descriptors[head]));
    check_counters(where);
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, where);

    // the head is the retired queue pair's own 17th doorbell, with one more behind it
    where = "case retire_late_parked_full, retried head";
    late = free_qp(35);
    new_qp(late);
    directed[late] = 1;
    hold_acks[late] = 1;
    fill_hold = 1;
    for (int i = 0; i < 18; i++)
      post(late, 1);
    sent = qp_descriptors[probe];
    post(probe, 1);
    wait_doorbells_moved(late, 200, where);
    cycles(30);
    if (qp_descriptors[probe] != sent || qp_fetches[late] != 1)
      fail($sformatf("%s: qp %0d sent, or qp %0d has %0d fetches, while its 17th doorbell waited for a parked slot", where, probe, late, qp_fetches[late]));
    base = model.doorbells_dropped;
    retire_start(late, 2);
    wait_descriptors(probe, sent + 1, 300);
    if (qp_descriptors[probe] != sent + 1)
      fail($sformatf("%s: qp %0d sent nothing in 300 cycles after the RETIRE write, held behind the retried head doorbell of qp %0d", where, probe, late));
    cycles(30);
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail($sformatf("%s: STATUS[1] read 0 while the fill of qp %0d was still held by the context DMA", where, late));
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2), $sformatf("%s: DOORBELLS_DROPPED after the retried head of qp %0d and the doorbell behind it", where, late));
    reg_expect(REG_ERROR_STATUS, 32'h1, $sformatf("%s: ERROR_STATUS after the retried head of qp %0d and the doorbell behind it", where, late));
    fill_hold = 0;
    retire_wait(late, 1500, where);
    requests = qp_requests[late];
    drain(4000, where);
    if (qp_requests[late] != requests)
      fail($sformatf("%s: %0d requests of qp %0d moved after STATUS[1] read 0 for its retire", where, qp_requests[late] - requests, late));
    if (qp_descriptors[late] > 16)
      fail($sformatf("%s: qp %0d sent %0d packets, more than its 16 parked doorbells", where, late, qp_descriptors[late]));
    check_counters(where);
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, where);
    $display("case retire_late_parked_full: qp %0d sent %0d packets between its fill and the retire, %0d core cycles",
             late, qp_descriptors[late] - 3, cycle - start);
  endtask

  // Late doorbells of a retired queue pair behind a head that waits for the
  // line the retire frees, and behind a head whose queue pair has its 16
  // parked slots full. The message model meets the retire in both, with one
  // line per set and two parked slots.
  task automatic test_retire_heads();
    int set;
    int ways[4];
    int head;
    int late;
    int probe;
    int filling;
    int sent;
    int base;
    int requests;
    int write_backs;
    int start;
    start = cycle;
    max_cycles = cycle + 30000;
    set = 12;
    probe = free_qp(set + 1);
    new_qp(probe);
    directed[probe] = 1;
    post(probe, 1);
    for (int i = 0; i < 4; i++) begin
      ways[i] = free_qp(set);
      new_qp(ways[i]);
      directed[ways[i]] = 1;
      post(ways[i], 1);
      drain(4000, "case retire_heads setup");
    end

    // every way of the set holds packets in flight, so the head has no victim
    for (int i = 0; i < 4; i++) begin
      hold_acks[ways[i]] = 1;
      sent = qp_descriptors[ways[i]];
      post(ways[i], 2);
      wait_descriptors(ways[i], sent + 2, 400);
    end
    head = free_qp(set);
    new_qp(head);
    directed[head] = 1;
    late = ways[0];
    sent = qp_descriptors[probe];
    post(head, 1);
    post(late, 3);
    post(late, 4);
    post(probe, 1);
    wait_doorbells_moved(late, 100, "case retire_heads setup");
    cycles(30);
    if (qp_requests[head] != 0 || qp_descriptors[probe] != sent)
      fail($sformatf("case retire_heads setup: qp %0d was fetched or qp %0d sent while every way of set %0d held packets in flight",
                     head, probe, set));
    base = model.doorbells_dropped;
    requests = qp_requests[late];
    write_backs = total_writebacks;
    retire_start(late, 2);
    retire_wait(late, 1500, "case retire_heads, no victim");
    wait_descriptors(head, 1, 1000);
    wait_descriptors(probe, sent + 1, 1000);
    cycles(30);
    if (qp_descriptors[head] != 1 || qp_descriptors[probe] != sent + 1)
      fail($sformatf("case retire_heads: after the retire of qp %0d, qp %0d sent %0d of 1 and qp %0d %0d of 1",
                     late, head, qp_descriptors[head], probe, qp_descriptors[probe] - sent));
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2),
               $sformatf("case retire_heads: DOORBELLS_DROPPED after the two doorbells of qp %0d passed the head it freed", late));
    reg_expect(REG_ERROR_STATUS, 32'h1,
               $sformatf("case retire_heads: ERROR_STATUS after the two doorbells of qp %0d passed the head it freed", late));
    drain(4000, "case retire_heads, no victim");
    if (qp_requests[late] != requests || total_writebacks != write_backs)
      fail($sformatf("case retire_heads: %0d requests of qp %0d and %0d write-backs moved after its retire freed the line",
                     qp_requests[late] - requests, late, total_writebacks - write_backs));
    check_counters("case retire_heads, no victim");
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, "case retire_heads, no victim");
    for (int i = 1; i < 4; i++) begin
      hold_acks[ways[i]] = 0;
      ack_all(ways[i]);
    end
    drain(4000, "case retire_heads, no victim");

    // the head is a doorbell of a queue pair whose parked slots are full
    filling = free_qp(set + 2);
    new_qp(filling);
    directed[filling] = 1;
    late = free_qp(set + 3);
    new_qp(late);
    directed[late] = 1;
    post(late, 2);
    drain(4000, "case retire_heads setup");
    fill_hold = 1;
    for (int i = 0; i < 17; i++)
      post(filling, 1);
    sent = qp_descriptors[probe];
    post(late, 3);
    post(late, 4);
    post(probe, 1);
    wait_doorbells_moved(late, 200, "case retire_heads setup");
    cycles(30);
    if (!model.fetching[filling] || qp_descriptors[late] != 2 || qp_descriptors[probe] != sent)
      fail($sformatf("case retire_heads setup: qp %0d not fetching, or qp %0d or %0d sent behind its 17th doorbell",
                     filling, late, probe));
    base = model.doorbells_dropped;
    requests = qp_requests[late];
    retire_start(late, 2);
    retire_wait(late, 1500, "case retire_heads, parked slots full");
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base),
               $sformatf("case retire_heads: DOORBELLS_DROPPED while both doorbells of qp %0d still wait behind the head", late));
    fill_hold = 0;
    wait_descriptors(filling, 17, 1000);
    wait_descriptors(probe, sent + 1, 1000);
    cycles(30);
    reg_expect(REG_DOORBELLS_DROPPED, 32'(base + 2),
               $sformatf("case retire_heads: DOORBELLS_DROPPED after the two doorbells of qp %0d reached the head", late));
    reg_expect(REG_ERROR_STATUS, 32'h1,
               $sformatf("case retire_heads: ERROR_STATUS after the two doorbells of qp %0d reached the head", late));
    drain(4000, "case retire_heads, parked slots full");
    if (qp_descriptors[late] != 2 || qp_requests[late] != requests)
      fail($sformatf("case retire_heads: qp %0d sent %0d descriptors and %0d requests after its retire",
                     late, qp_descriptors[late] - 2, qp_requests[late] - requests));
    check_counters("case retire_heads, parked slots full");
    model.late_doorbells_settled();
    clear_error_status();
    retire_reuse_check(late, "case retire_heads, parked slots full");
    drain(4000, "case retire_heads");
    check_counters("case retire_heads");
    $display("case retire_heads: %0d core cycles", cycle - start);
  endtask

  task automatic test_gobackn();
    max_cycles = 60000;
    add_qps(800, 24, 24'hff_ff00, 24'hf0);
    doorbell_count_min = 4;
    doorbell_count_max = 40;
    doorbell_target = 64;
    nak_rate = 15;
    timeout_rate = 10;
    stale_rate = 30;

    // events for queue pairs that were never fetched
    for (int qp = 3000; qp < 3004; qp++) begin
      schedule_raw_drop(make_event(qp, 0, qp), 5);
      schedule_raw_drop(make_event(qp, 1, qp), 5);
      schedule_raw_drop(make_event(qp, 2, qp), 5);
      schedule_raw_drop(make_event(qp, 3, qp), 5);
    end
    run_traffic(8000);

    // rewinds on every line at once fill the resend table
    generate_doorbells = 1;
    nak_rate = 0;
    timeout_rate = 0;
    cycles(400);
    foreach (qp_list[i])
      schedule_event(qp_list[i], i % 3 == 0 ? FLAVOR_TIMEOUT : FLAVOR_NAK, 0, 0);
    cycles(1500);
    drain(20000, "go-back-n");

    // events on quiet queue pairs
    foreach (qp_list[i]) begin
      case (i % 6)
        0: schedule_event(qp_list[i], FLAVOR_IDLE_TIMEOUT, 0, 0);
        1: schedule_event(qp_list[i], FLAVOR_STALE_ACK, 0, 0);
        2: schedule_event(qp_list[i], FLAVOR_FUTURE_NAK, 0, 0);
        3: schedule_event(qp_list[i], FLAVOR_STALE_NAK, 0, 0);
        4: schedule_event(qp_list[i], FLAVOR_FUTURE_ACK, 0, 0);
        default: schedule_event(qp_list[i], FLAVOR_RESERVED, 0, 0);
      endcase
    end
    drain(4000, "quiet events");
    if (model.wraps_seen == 0 || model.rewinds_seen == 0 || model.retransmits_seen == 0 || model.events_dropped == 0)
      fail($sformatf("bench: go-back-n run saw %0d wraps, %0d rewinds, %0d retransmits, %0d dropped events",
                     model.wraps_seen, model.rewinds_seen, model.retransmits_seen, model.events_dropped));
    check_counters("go-back-n");
    clear_error_status();
    retire_cases();
  endtask

  // A doorbell for a queue pair at its limit makes no entry, since its
  // allowance would be 0. The ACK that makes room starts the queue pair again.
  task automatic at_limit_doorbell();
    int qp;
    int sent;
    int start;
    start = cycle;
    reg_write(REG_INFLIGHT_LIMIT, 32'd16);
    qp = spread_qp(1300);
    new_qp(qp);
    directed[qp] = 1;
    post(qp, 1);
    wait_quiet(qp, 2000, "case at_limit_doorbell setup");
    hold_acks[qp] = 1;
    sent = qp_descriptors[qp];
    post(qp, 16);
    wait_descriptors(qp, sent + 16, 500);
    cycles(40);
    if (model.inflight(qp) != 16 || model.credits[qp] != 0)
      fail($sformatf("case at_limit_doorbell: setup left qp %0d with %0d in flight and %0d credits", qp, model.inflight(qp), model.credits[qp]));
    sent = qp_descriptors[qp];
    post(qp, 8);
    cycles(150);
    if (qp_descriptors[qp] != sent)
      fail($sformatf("case at_limit_doorbell: qp %0d sent %0d packets at its limit of 16 before any ACK", qp, qp_descriptors[qp] - sent));

    // an ACK of 4 makes room for exactly 4
    schedule_event(qp, FLAVOR_ACK, (model.oldest_psn[qp] + 3) & PSN_MASK, 0);
    wait_descriptors(qp, sent + 4, 400);
    cycles(60);
    if (qp_descriptors[qp] != sent + 4)
      fail($sformatf("case at_limit_doorbell: qp %0d sent %0d packets after an ACK that made room for 4 of the 8 posted at its limit",
                     qp, qp_descriptors[qp] - sent));
    schedule_event(qp, FLAVOR_ACK, (model.next_psn[qp] - 1) & PSN_MASK, 0);
    wait_descriptors(qp, sent + 8, 400);
    if (qp_descriptors[qp] != sent + 8)
      fail($sformatf("case at_limit_doorbell: qp %0d sent %0d of the 8 packets posted at its limit after the ACKs, with no further doorbell",
                     qp, qp_descriptors[qp] - sent));
    hold_acks[qp] = 0;
    ack_all(qp);
    wait_quiet(qp, 1000, "case at_limit_doorbell");
    $display("case at_limit_doorbell: qp %0d, %0d core cycles", qp, cycle - start);
  endtask

  // more queue pairs at their limit, with credits, than the window has entries
  task automatic at_limit_window();
    int group[$];
    int base[$];
    int healthy;
    int sent;
    int short_count;
    int start;
    int wait_start;
    start = cycle;
    reg_write(REG_INFLIGHT_LIMIT, 32'd16);
    for (int i = 0; i < 40; i++) begin
      group.push_back(spread_qp(1310 + i));
      new_qp(group[i]);
      directed[group[i]] = 1;
      post(group[i], 1);
    end
    healthy = spread_qp(1350);
    new_qp(healthy);
    directed[healthy] = 1;
    post(healthy, 1);
    drain(6000, "case at_limit_window setup");
    foreach (group[i]) begin
      hold_acks[group[i]] = 1;
      base.push_back(qp_descriptors[group[i]] + 16);
      post(group[i], 16);
    end
    wait_start = cycle;
    do begin
      cycles(10);
      short_count = 0;
      foreach (group[i])
        if (qp_descriptors[group[i]] < base[i])
          short_count++;
    end while (short_count != 0 && cycle - wait_start < 3000);
    if (short_count != 0)
      fail($sformatf("case at_limit_window: %0d of 40 queue pairs did not reach their limit of 16", short_count));
    cycles(40);
    foreach (group[i])
      post(group[i], 8);
    wait_doorbells_taken(60);

    // the window holds no entry for them, so another queue pair goes ahead
    sent = qp_descriptors[healthy];
    post(healthy, 4);
    wait_descriptors(healthy, sent + 4, 300);
    if (qp_descriptors[healthy] != sent + 4)
      fail($sformatf("case at_limit_window: qp %0d sent %0d of 4 packets within 300 cycles while 40 queue pairs held credits at their limit",
                     healthy, qp_descriptors[healthy] - sent));
    foreach (group[i])
      if (qp_descriptors[group[i]] != base[i])
        fail($sformatf("case at_limit_window: qp %0d sent beyond its limit before any ACK", group[i]));

    // ACKs make room and every queue pair sends its 8
    foreach (group[i]) begin
      hold_acks[group[i]] = 0;
      ack_all(group[i]);
    end
    wait_start = cycle;
    do begin
      cycles(10);
      short_count = 0;
      foreach (group[i])
        if (qp_descriptors[group[i]] < base[i] + 8)
          short_count++;
    end while (short_count != 0 && cycle - wait_start < 4000);
    if (short_count != 0)
      fail($sformatf("case at_limit_window: %0d of 40 queue pairs did not send the 8 packets posted at their limit after their ACKs", short_count));
    drain(6000, "case at_limit_window");
    $display("case at_limit_window: %0d core cycles", cycle - start);
  endtask

  // untouched queue pair of a set, from the top row down
  function automatic int free_qp(int set);
    for (int row = 63; row >= 0; row--)
      if (!qp_touched[(row << 6) | set])
        return (row << 6) | set;
    return -1;
  endfunction

  // ACK re-arms of a queue pair that holds a window entry, seen through a
  // raised limit. The queue pair sits on way 3 of set 31. While paused it has
  // six packets in flight and an entry of allowance 2 at limit 8, and
  // re-armed queue pairs of the 48 rows after its own fill the scan ahead of
  // it. In the first round the ACK of one packet finds room 2 and must not
  // re-arm it. In the second the limit is lowered to 6 first, so the ACK finds
  // no room and re-arms it. The limit is then set to 7, the entry leaves at
  // it after the pause, and the limit is raised to 16, so only a re-arm lets
  // the scanner insert the queue pair again before its next ACK.
  task automatic limit_rearm();
    int qp;
    int fillers[$];
    int waiters[$];
    int sent;
    int start;
    int row;
    start = cycle;
    reg_write(REG_INFLIGHT_LIMIT, 32'd8);

    // empty set 31, then its four ways fill in order
    foreach (qp_list[i])
      if ((qp_list[i] & 63) == 31 && model.resident[qp_list[i]]) begin
        retire_start(qp_list[i]);
        retire_wait(qp_list[i], 2000, "case limit_rearm setup");
      end
    for (int way = 0; way < 4; way++) begin
      qp = free_qp(31);
      new_qp(qp);
      directed[qp] = 1;
      post(qp, 1);
      drain(4000, "case limit_rearm setup");
    end
    row = qp >> 6;

    // residents for the window and for the scan
    for (int index = 0; index < 79; index++) begin
      int other;
      other = -1;
      for (int step = 0; step < 64 && other < 0; step++) begin
        int set;
        int other_row;
        set = index < 31 ? index : (index + 1 + 17 * step) % 64;
        other_row = index < 31 ? 63 - step : (row + index - 30) % 64;
        if (set != 31 && !qp_touched[(other_row << 6) | set])
          other = (other_row << 6) | set;
      end
      new_qp(other);
      directed[other] = 1;
      qp_class_of[other] = 0;
      if (index < 31)
        fillers.push_back(other);
      else
        waiters.push_back(other);
      post(other, 1);
    end
    drain(6000, "case limit_rearm setup");

    for (int round = 0; round < 2; round++) begin
      reg_write(REG_INFLIGHT_LIMIT, 32'd8);
      hold_acks[qp] = 1;
      post(qp, 6);
      wait_descriptors(qp, qp_descriptors[qp] + 6, 400);
      reg_write(REG_CONTROL, 32'h3);
      post(qp, 10);
      cycles(40);
      foreach (fillers[i])
        post(fillers[i], 1);
      cycles(100);
      foreach (waiters[i])
        post(waiters[i], 16);
      cycles(150);
      if (round == 1)
        reg_write(REG_INFLIGHT_LIMIT, 32'd6);
      schedule_event(qp, FLAVOR_ACK, model.oldest_psn[qp], 0);
      cycles(60);
      reg_write(REG_INFLIGHT_LIMIT, 32'd7);
      sent = qp_descriptors[qp];
      reg_write(REG_CONTROL, 32'h2);
      wait_descriptors(qp, sent + 2, 400);
      reg_write(REG_INFLIGHT_LIMIT, 32'd16);
      drain(20000, "case limit_rearm");
      if (round == 0 && qp_descriptors[qp] - sent != 2)
        fail($sformatf("case limit_rearm: qp %0d sent %0d packets after the pause, expected its allowance of 2, since the ACK found room and did not re-arm it",
                       qp, qp_descriptors[qp] - sent));
      if (round == 1 && qp_descriptors[qp] - sent != 10)
        fail($sformatf("case limit_rearm: qp %0d sent %0d packets after the pause, expected 2 and then 8 at the raised limit, since the ACK found no room and re-armed it",
                       qp, qp_descriptors[qp] - sent));
      hold_acks[qp] = 0;
      ack_all(qp);
      drain(4000, "case limit_rearm");
    end
    $display("case limit_rearm: qp %0d, %0d core cycles", qp, cycle - start);
  endtask

  task automatic test_limit();
    max_cycles = 60000;
    reg_write(REG_INFLIGHT_LIMIT, 32'd8);
    add_qps(1000, 12, 0, 24'hff_ffff);
    doorbell_count_min = 20;
    doorbell_count_max = 100;
    doorbell_target = 60;
    ack_delay_min = 50;
    ack_delay_max = 200;
    sweep_age = 400;
    run_traffic(4000);
    drain(30000, "limit 8");

    reg_write(REG_INFLIGHT_LIMIT, 32'd0);
    reg_expect(REG_INFLIGHT_LIMIT, 32'd1, "INFLIGHT_LIMIT after writing 0");
    doorbell_count_min = 5;
    doorbell_count_max = 20;
    doorbell_target = 30;
    ack_delay_min = 10;
    ack_delay_max = 60;
    ack_every = 1;
    sweep_age = 100;
    run_traffic(2000);
    drain(30000, "limit 1");

    reg_write(REG_INFLIGHT_LIMIT, 32'd3);
    ack_every = 2;
    doorbell_count_min = 100;
    doorbell_count_max = 100;
    run_traffic(2000);
    drain(40000, "limit 3");
    at_limit_doorbell();
    at_limit_window();
    limit_rearm();
    check_counters("limit");
  endtask

  task automatic test_overflow();
    int a;
    int b;
    int c;
    int e;
    max_cycles = 30000;
    a = 100;
    b = 200;
    c = 300;
    e = 400;
    touch(a);
    touch(c);
    post(a, 1);
    post(c, 1);
    drain(4000, "overflow setup");

    // c gets 64 packets in flight and no ACKs
    receive_enable = 0;
    post(c, 100);
    while (model.inflight(c) < 64)
      cycles(1);
    cycles(100);
    reg_write(REG_CONTROL, 32'h1);
    cycles(60);

    // the sum of credits and packets in flight never passes 65535
    post(c, 65436);
    post(c, 65435);
    post(c, 1);
    post(c, 0);
    post(a, 65535);
    post(a, 1);
    touch(b);
    post(b, 40000);
    post(b, 30000);
    touch(e);
    post(e, 0);
    post(a, 0);
    cycles(400);
    if (model.doorbells_dropped != 7)
      fail($sformatf("bench: %0d doorbells dropped, expected 7", model.doorbells_dropped));
    check_counters("overflow");
    clear_error_status();

    // an ACK makes room for exactly its packets
    receive_enable = 1;
    schedule_event(c, FLAVOR_ACK, (model.oldest_psn[c] + 9) & PSN_MASK, 0);
    receive_enable = 0;
    cycles(150);
    post(c, 11);
    post(c, 10);
    post(c, 1);
    cycles(300);
    if (model.doorbells_dropped != 9)
      fail($sformatf("bench: %0d doorbells dropped, expected 9", model.doorbells_dropped));
    check_counters("overflow after ACK");

    // unpause, let traffic run, then a core reset drops the rest
    receive_enable = 1;
    reg_write(REG_CONTROL, 32'h0);
    cycles(600);
    reset_core_only(8);
    core_start(1000);
    check_counters("after core reset");
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    add_qps(1100, 16, 0, 24'hff_ffff);
    doorbell_zero = 5;
    run_traffic(2000);
    drain(10000, "overflow");
    check_counters("overflow end");
  endtask

  task automatic mixed_traffic(int count, int first);
    add_qps(first, count, 0, 24'hff_ffff);
    doorbell_count_min = 1;
    doorbell_count_max = 40;
    doorbell_target = 48;
    doorbell_zero = 2;
    fill_delay_min = 5;
    fill_delay_max = 200;
    nak_rate = 10;
    timeout_rate = 5;
    stale_rate = 10;
  endtask

  task automatic counter_monitor(int length);
    int start;
    logic [31:0] previous;
    previous = 0;
    start = cycle;
    while (cycle - start < length) begin
      int id;
      int earlier;
      earlier = model.descriptors_sent;
      id = ahb_post(0, REG_DESCRIPTORS_SENT, 32'h0, 3'd2);
      ahb_wait(id);
      if (ahb_result_error[id])
        fail("DESCRIPTORS_SENT read got ERROR in traffic");
      else if (int'(ahb_result_data[id]) < earlier || int'(ahb_result_data[id]) > model.descriptors_sent)
        fail($sformatf("DESCRIPTORS_SENT read %0d in traffic, outside %0d..%0d", ahb_result_data[id], earlier,
                       model.descriptors_sent));
      cycles(random_range(20, 200));
    end
  endtask

  // Hits with the packet engine ready in some cycles only. Each cycle in
  // which descriptor_ready is high must still move a descriptor.
  task automatic ready_rate();
    int start_count;
    int start_ready;
    real rate;
    add_qps(3300, 64, 0, 24'hff_ffff);
    doorbell_count_min = 8;
    doorbell_count_max = 8;
    warm_all(8);
    doorbell_count_max = 24;
    doorbell_target = 32;
    generate_doorbells = 1;
    cycles(300);
    for (int percent = 75; percent >= 50; percent -= 25) begin
      descriptor_ready_rate = percent;
      cycles(200);
      start_count = descriptors_moved;
      start_ready = ready_high_cycles;
      cycles(1000);
      rate = real'(descriptors_moved - start_count) / real'(ready_high_cycles - start_ready);
      $display("descriptor_ready in %0d%% of cycles: %0d descriptors in %0d ready cycles, %0.3f per ready cycle",
               percent, descriptors_moved - start_count, ready_high_cycles - start_ready, rate);
      if (rate < 0.99)
        fail($sformatf("%0.3f descriptors per cycle with descriptor_ready high, ready in %0d%% of cycles", rate, percent));
    end
    generate_doorbells = 0;
    descriptor_ready_rate = 100;
    drain(20000, "ready rate");
    check_counters("ready rate");
    // these stay resident but take no part in the traffic that follows
    qp_list.delete();
  endtask

  task automatic test_backpressure();
    max_cycles = 60000;
    ready_rate();
    mixed_traffic(200, 1200);
    fill_gap = 30;
    fetch_ready_rate = 60;
    descriptor_ready_rate = 55;
    doorbell_gap = 30;
    event_gap = 30;
    ahb_gap = 30;
    generate_doorbells = 1;
    counter_monitor(10000);
    generate_doorbells = 0;
    drain(30000, "back-pressure");
    check_counters("back-pressure");
    if (model.error_status != 3'b101)
      fail($sformatf("bench: back-pressure run left error status %b, expected 101", model.error_status));
    clear_error_bits();
  endtask

  task automatic test_random();
    max_cycles = 60000;
    reg_write(REG_INFLIGHT_LIMIT, 32'd24);
    reg_write(REG_QUANTUM0 + 12'd8, 32'd2);
    reg_write(REG_QUANTUM0 + 12'd20, 32'd30);
    mixed_traffic(300, 1500);
    fill_gap = 10;
    fetch_ready_rate = 80;
    descriptor_ready_rate = 85;
    doorbell_gap = 10;
    event_gap = 10;
    ack_every = 3;
    ack_delay_min = 2;
    ack_delay_max = 120;
    generate_doorbells = 1;
    counter_monitor(10000);
    generate_doorbells = 0;
    drain(30000, "random");
    check_counters("random");
    clear_error_bits();
  endtask

  // a point in the cycle, at least 7 ps from either edge
  function automatic real cycle_offset(real period);
    return 0.007 + real'(random_word() % 1000) / 1000.0 * (period - 0.014);
  endfunction

  // Fills for fetches sent before a core reset are still owed by the context
  // DMA after it. The host changes the images during the reset and writes the
  // start bit only once the old fills are back, so the new fetches install the
  // new images.
  task automatic old_fills();
    int qps[$];
    int new_psn[$];
    int fetched[$];
    int waiting;
    int start;
    logic [191:0] image;
    start = cycle;
    for (int i = 0; i < 16; i++) begin
      qps.push_back((52 << 6) | (4 * i + 1));
      new_qp(qps[i]);
      directed[qps[i]] = 1;
    end
    fill_hold = 1;
    keep_fills = 1;
    foreach (qps[i])
      post(qps[i], 2);
    do begin
      cycles(1);
      waiting = 0;
      foreach (qps[i])
        if (model.fetching[qps[i]])
          waiting++;
    end while (waiting < 16 && cycle - start < 1000);
    if (waiting != 16)
      fail($sformatf("case old_fills: %0d of 16 fetches outstanding before the reset", waiting));
    cycles(20);

    // new images while the core is in reset
    @(posedge clk_core);
    #(cycle_offset(core_period));
    rst_core_n = 0;
    cycles(8);
    foreach (qps[i]) begin
      model.set_host_image(qps[i], random_range(0, 24'hff_ffff));
      new_psn.push_back(model.host_next[qps[i]]);
    end
    #(cycle_offset(core_period));
    rst_core_n = 1;
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;

    // doorbells wait on the link while the old fills drain
    foreach (qps[i]) begin
      post(qps[i], 3);
      first_descriptor_cycle[qps[i]] = -1;
      fetched.push_back(qp_fetches[qps[i]]);
    end
    wait_core_ready(1000);
    draining_fills = 1;
    reg_expect(REG_CONTROL, 32'h0, "case old_fills: CONTROL after the core reset");
    old_fills_taken = 0;
    fill_hold = 0;
    while ((fill_queue.size() != 0 || fill_valid) && cycle - start < 5000)
      cycles(1);
    cycles(4);
    if (model.fills_unmatched != 16)
      fail($sformatf("case old_fills: %0d fills counted unmatched before the start bit, 16 were owed", model.fills_unmatched));
    reg_expect(REG_FILLS_UNMATCHED, 32'd16, "case old_fills: FILLS_UNMATCHED once the owed fills are back");
    $display("case old_fills: %0d owed fills taken before the start bit, each while a doorbell for its queue pair waited on the link",
             old_fills_taken);
    keep_fills = 0;
    reg_write(REG_CONTROL, 32'h2);
    drain(6000, "case old_fills");
    foreach (qps[i]) begin
      image = model.host_static(qps[i]);
      if (qp_fetches[qps[i]] != fetched[i] + 1)
        fail($sformatf("case old_fills: qp %0d was fetched %0d times after the start bit", qps[i], qp_fetches[qps[i]] - fetched[i]));
      else if (first_descriptor_cycle[qps[i]] < 0)
        fail($sformatf("case old_fills: qp %0d sent nothing after the start bit", qps[i]));
      else if (int'(first_descriptor_data[qps[i]][39:16]) != new_psn[i] || first_descriptor_data[qps[i]][127:76] != image[159:108])
        fail($sformatf("case old_fills: qp %0d first descriptor psn %06h WQE page %h, the image written during the reset has psn %06h WQE page %h",
                       qps[i], first_descriptor_data[qps[i]][39:16], first_descriptor_data[qps[i]][127:76], new_psn[i], image[159:108]));
    end
    check_counters("case old_fills");
    $display("case old_fills: %0d core cycles", cycle - start);
  endtask

  // 5 ns core reset pulses at random points of the cycle: a request offered on
  // the fetch link moves whole or is withdrawn, and an AHB access open across
  // the pulse ends with ERROR.
  task automatic reset_pulses();
    int qp;
    int id;
    int start;
    int moved;
    logic [63:0] offered;
    start = cycle;
    for (int pulse = 0; pulse < 3; pulse++) begin
      // four idle lines in set 50, then a miss that evicts one of them
      for (int k = 0; k < 4; k++) begin
        qp = ((10 * pulse + k + 1) << 6) | 50;
        new_qp(qp);
        directed[qp] = 1;
        post(qp, 1);
      end
      drain(4000, "case reset_pulse setup");
      fetch_ready_rate = 0;
      qp = ((10 * pulse + 5) << 6) | 50;
      new_qp(qp);
      directed[qp] = 1;
      post(qp, 1);
      while (!s_fetch_valid && cycle - start < 20000)
        cycles(1);
      offered = s_fetch_data;
      id = ahb_post(1, REG_INFLIGHT_LIMIT, 32'd17, 3'd2);
      while (!(ahb_data_active && ahb_data.id == id))
        @(posedge clk_fabric);
      @(posedge clk_core);
      #(pulse == 1 ? 0.007 : cycle_offset(core_period));
      rst_core_n = 0;
      moved = total_writebacks + total_fetches;

      // the DMA stays away, takes the beat at once, or takes it at random
      fetch_ready_rate = pulse == 0 ? 0 : (pulse == 1 ? 100 : 50);
      #5.0;
      rst_core_n = 1;
      ahb_wait(id);
      $display("case reset_pulse %0d: %s of qp %0d offered when the reset fell, %s", pulse,
               offered[13:12] == 2'd2 ? string'("write-back") : string'("fetch"), offered[11:0],
               total_writebacks + total_fetches != moved ? string'("taken during the reset") : string'("withdrawn"));
      if (!ahb_result_error[id])
        fail($sformatf("case reset_pulse %0d: the INFLIGHT_LIMIT write open across a 5 ns core reset completed OKAY", pulse));
      fetch_ready_rate = 100;
      foreach (qp_list[i])
        queued_count[qp_list[i]] = 0;
      core_start(1000);
      reg_expect(REG_INFLIGHT_LIMIT, 32'h40, $sformatf("case reset_pulse %0d: INFLIGHT_LIMIT after a 5 ns core reset", pulse));
    end
    $display("case reset_pulse: %0d core cycles", cycle - start);
  endtask

  // A core reset with test_mode high and scan_en low, as in a test-mode
  // bring-up. The readies must fall with the port instead of two or three
  // edges later, and the core starts as after any other reset.
  task automatic test_mode_reset();
    int start;
    start = cycle;
    drain(4000, "case test_mode_reset setup");
    cycles(20);
    if (!(s_doorbell_ready && s_fill_ready && s_ack_ready))
      fail($sformatf("case test_mode_reset: readies not all high before the reset (doorbell %0d fill %0d ack %0d)",
                     s_doorbell_ready, s_fill_ready, s_ack_ready));
    test_mode = 1;
    cycles(4);
    @(posedge clk_core);
    #0.2;
    rst_core_n = 0;
    cycles(10);
    #0.2;
    rst_core_n = 1;
    foreach (qp_list[i])
      queued_count[qp_list[i]] = 0;
    core_start(1000);
    reg_expect(REG_INFLIGHT_LIMIT, 32'h40, "case test_mode_reset: INFLIGHT_LIMIT after the reset");

    // the same for the fabric port, with the bus idle
    while (ahb_queue.size() != 0 || ahb_address_active || ahb_data_active)
      @(posedge clk_fabric);
    @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 0;
    repeat (4) @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1;
    reg_expect(REG_ID, ID_VALUE, "case test_mode_reset: ID after a fabric reset");
    cycles(4);
    test_mode = 0;
    $display("case test_mode_reset: %0d core cycles", cycle - start);
  endtask

  task automatic test_core_reset();
    int id;
    int ids[$];
    max_cycles = 60000;
    mixed_traffic(64, 1800);
    stale_rate = 0;
    for (int round = 0; round < 2; round++) begin
      generate_doorbells = 1;
      cycles(2500 + 700 * round);

      // reset lands while a write is open, 7 ps before a core edge or anywhere in the cycle
      id = ahb_post(1, REG_INFLIGHT_LIMIT, 32'd17, 3'd2);
      repeat (2 + round) @(posedge clk_fabric);
      #0.2;
      @(posedge clk_core);
      #(round == 0 ? core_period - 0.007 : cycle_offset(core_period));
      rst_core_n = 0;
      generate_doorbells = 0;
      ahb_wait(id);
      if (!ahb_result_error[id])
        fail("core reset: the INFLIGHT_LIMIT write open when the core reset asserted completed OKAY");

      // accesses while the core is in reset
      reg_expect_error(0, REG_ID, 3'd2, "read in core reset");
      reg_expect_error(1, REG_INFLIGHT_LIMIT, 3'd2, "write in core reset");
      reg_expect_error(1, REG_QUANTUM0 + 12'd8, 3'd2, "write in core reset");
      cycles(6 + 10 * round);

      // every link has a beat waiting in the first cycle after reset
      post(qp_list[0], 3);
      post(qp_list[1], 2);
      @(posedge clk_core);
      #(round == 0 ? 0.007 : cycle_offset(core_period));
      rst_core_n = 1;
      begin
        fill_item_t item;
        item.due = cycle;
        item.image = model.fill_image(4090);
        fill_queue.push_back(item);
      end
      schedule_raw_drop(make_event(3100, 0, 5), 0);
      @(posedge clk_fabric);
      #0.2;
      ids.delete();
      ids.push_back(ahb_post(1, REG_QUANTUM0 + 12'd12, 32'd5, 3'd2));
      ids.push_back(ahb_post(0, REG_INFLIGHT_LIMIT, 32'h0, 3'd2));
      ahb_wait(ids[1]);
      if (!ahb_result_error[ids[0]] || !ahb_result_error[ids[1]])
        fail("access in the first fabric cycle after core reset completed OKAY before the sweep");
      core_start(1000);
      reg_expect(REG_INFLIGHT_LIMIT, 32'h40, "INFLIGHT_LIMIT after core reset");
      reg_expect(REG_QUANTUM0 + 12'd8, 32'h8, "QUANTUM2 after core reset");
      reg_expect(REG_QUANTUM0 + 12'd12, 32'h8, "QUANTUM3 after core reset");
      cycles(200);
      if (model.fills_unmatched != 1 || model.events_dropped != 1)
        fail($sformatf("bench: first-cycle beats counted %0d fills, %0d events", model.fills_unmatched, model.events_dropped));
    end
    generate_doorbells = 0;
    drain(20000, "core reset rounds");
    old_fills();
    reset_pulses();
    test_mode_reset();
    generate_doorbells = 1;
    cycles(2000);
    drain(20000, "core reset");
    check_counters("core reset");
  endtask

  task automatic test_fabric_reset();
    int id;
    int moved;
    logic [31:0] value;
    max_cycles = 60000;
    reg_write(REG_INFLIGHT_LIMIT, 32'd40);
    reg_write(REG_QUANTUM0 + 12'd4, 32'd5);
    mixed_traffic(64, 2000);
    stale_rate = 0;
    generate_doorbells = 1;
    cycles(1500);
    for (int round = 0; round < 4; round++) begin
      // reset lands while an access is open
      if (round % 2 == 0)
        id = ahb_post(0, REG_INFLIGHT_LIMIT, 32'h0, 3'd2);
      else
        id = ahb_post(1, REG_QUANTUM0 + 12'd20, 32'h777, 3'd2);
      // pulses of 5 ns except the last, falling anywhere in the cycle or 7 ps from an edge
      repeat (1 + round) @(posedge clk_fabric);
      case (round)
        1: #(FABRIC_PERIOD - 0.007);
        2: #0.007;
        default: #(cycle_offset(FABRIC_PERIOD));
      endcase
      rst_fabric_n = 0;
      moved = descriptors_moved;
      if (round < 3) begin
        #5.0;
      end else begin
        ahb_wait(id);
        repeat (9) @(posedge clk_fabric);
        #(cycle_offset(FABRIC_PERIOD));
      end
      rst_fabric_n = 1;
      ahb_wait(id);
      id = ahb_post(0, REG_ID, 32'h0, 3'd2);
      ahb_wait(id);
      if (ahb_result_error[id] || ahb_result_data[id] != ID_VALUE)
        fail($sformatf("ID read in the first fabric cycle after fabric reset gave %h, error %0d",
                       ahb_result_data[id], ahb_result_error[id]));
      if (descriptors_moved == moved)
        fail("no descriptor moved while the fabric was in reset");
      reg_expect(REG_INFLIGHT_LIMIT, 32'd40, "INFLIGHT_LIMIT after fabric reset");
      reg_expect(REG_QUANTUM0 + 12'd4, 32'd5, "QUANTUM1 after fabric reset");
      reg_expect(REG_CONTROL, 32'd2, "CONTROL after fabric reset");
      reg_read(REG_QUANTUM0 + 12'd20, value);
      if (value != 32'h8 && value != 32'h777)
        fail($sformatf("QUANTUM5 reads %h after a write cut by fabric reset", value));
      reg_read(REG_STATUS, value);
      if (!value[0])
        fail("STATUS shows the core not ready after a fabric reset");
      cycles(random_range(100, 400));
    end

    // a 5 ns pulse with the bus idle must still take HREADYOUT low
    while (ahb_queue.size() != 0 || ahb_address_active || ahb_data_active)
      @(posedge clk_fabric);
    fabric_reset_seen = 0;
    @(posedge clk_fabric);
    #(cycle_offset(FABRIC_PERIOD));
    rst_fabric_n = 0;
    #5.0;
    rst_fabric_n = 1;
    cycles(12);
    if (!fabric_reset_seen)
      fail("case reset_pulse: HREADYOUT never fell during a 5 ns fabric reset with the bus idle");
    reg_expect(REG_ID, ID_VALUE, "case reset_pulse: ID after a 5 ns fabric reset");
    generate_doorbells = 0;
    drain(20000, "fabric reset");
    check_counters("fabric reset");
  endtask

  // The second doorbell of a queue pair at allowance 1 and credits 1 lands
  // around the pick. By the stage list the pick comes 7 cycles after the first
  // doorbell and the credit add 4 cycles after the second, so they meet when
  // the second doorbell moves 7 cycles before the first descriptor.
  task automatic same_cycle_pick();
    int qp;
    int offset;
    int met[3];
    int start;
    start = cycle;
    qp = -1;
    foreach (qp_list[i])
      if (qp < 0 && model.resident[qp_list[i]] && model.quiet(qp_list[i]))
        qp = qp_list[i];
    if (qp < 0) begin
      fail("case k_correction_same_cycle_pick: no resident idle queue pair");
      return;
    end
    reg_write(REG_INFLIGHT_LIMIT, 32'd2);
    for (int count = 1; count <= 2; count++) begin
      met[count] = 0;
      for (int gap = 1; gap <= 7; gap++) begin
        hold_acks[qp] = 1;
        probe_start(qp);
        post(qp, 1);
        cycles(gap);
        post(qp, count);
        cycles(40);
        probe_qp = -1;
        offset = probe_descriptor - probe_doorbell_last;
        $display("case k_correction_same_cycle_pick: count %0d, doorbells %0d cycles apart, second doorbell %0d cycles before the first descriptor, %0d descriptors",
                 count, probe_doorbell_last - probe_doorbell, offset, probe_descriptors);
        if (offset == 7)
          met[count]++;
        if (probe_descriptors != 2)
          fail($sformatf("case k_correction_same_cycle_pick: %0d descriptors with 2 in flight allowed and %0d posted",
                         probe_descriptors, 1 + count));
        hold_acks[qp] = 0;
        schedule_event(qp, FLAVOR_ACK, (model.next_psn[qp] - 1) & PSN_MASK, 0);
        wait_quiet(qp, 400, "case k_correction_same_cycle_pick");
      end
      if (met[count] == 0)
        fail($sformatf("case k_correction_same_cycle_pick: with count %0d no second doorbell met the pick", count));
    end
    $display("case k_correction_same_cycle_pick: qp %0d, %0d core cycles", qp, cycle - start);
  endtask

  // Two doorbells of 16 with limit 16: the merge finds no room, so 16 go out
  // before an ACK and the rest after it.
  task automatic merge_room_once();
    int qp;
    int sent;
    int start;
    string how;
    start = cycle;
    reg_write(REG_INFLIGHT_LIMIT, 32'd16);
    qp = spread_qp(2300);
    new_qp(qp);
    directed[qp] = 1;
    post(qp, 1);
    wait_quiet(qp, 2000, "case merge_room_once setup");
    for (int variant = 0; variant < 14; variant++) begin
      hold_acks[qp] = 1;
      sent = qp_descriptors[qp];
      if (variant == 0) begin
        how = "paused";
        reg_write(REG_CONTROL, 32'h3);
        post(qp, 16);
        cycles(40);
        post(qp, 16);
        cycles(40);
        reg_write(REG_CONTROL, 32'h2);
      end else if (variant == 1) begin
        how = "descriptor_ready low";
        descriptor_ready_rate = 0;
        post(qp, 16);
        cycles(40);
        post(qp, 16);
        cycles(40);
        descriptor_ready_rate = 100;
      end else begin
        how = $sformatf("doorbells %0d cycles apart", variant - 1);
        post(qp, 16);
        cycles(variant - 1);
        post(qp, 16);
      end
      cycles(150);
      if (qp_descriptors[qp] - sent != 16)
        fail($sformatf("case merge_room_once, %s: qp %0d sent %0d packets before an ACK, with limit 16 and two doorbells of 16",
                       how, qp, qp_descriptors[qp] - sent));
      ack_all(qp);
      wait_descriptors(qp, sent + 32, 400);
      if (qp_descriptors[qp] - sent != 32)
        fail($sformatf("case merge_room_once, %s: qp %0d sent %0d of 32 packets after the ACK", how, qp, qp_descriptors[qp] - sent));
      hold_acks[qp] = 0;
      ack_all(qp);
      wait_quiet(qp, 1000, "case merge_room_once");
    end
    $display("case merge_room_once: qp %0d, %0d core cycles", qp, cycle - start);
  endtask

  // A paused window is filled with 32 entries of class 0, then one resident
  // queue pair in each of six rows posts in ascending row order and is
  // re-armed. After the pause the scanner must insert them in round-robin
  // order of rows, so their descriptors come in ascending row order from
  // wherever the scan starts. They share bank 0, because a turn of the pick
  // to the other bank would reorder them.
  task automatic scanner_rows();
    int fillers[$];
    int waiters[$];
    int order[$];
    int descents;
    int start;
    string rows;
    start = cycle;
    for (int index = 0; index < 38; index++) begin
      int qp;
      int set;
      set = index < 32 ? index : 2 * index - 32;
      qp = -1;
      for (int step = 0; step < 64 && qp < 0; step++) begin
        int row;
        row = index < 32 ? 63 - step : (10 * (index - 32) + 4 + step) % 64;
        if (!qp_touched[(row << 6) | set])
          qp = (row << 6) | set;
      end
      new_qp(qp);
      directed[qp] = 1;
      qp_class_of[qp] = 0;
      if (index < 32)
        fillers.push_back(qp);
      else
        waiters.push_back(qp);
      post(qp, 1);
    end
    drain(4000, "case scanner_rows setup");
    reg_write(REG_CONTROL, 32'h3);
    foreach (fillers[i])
      post(fillers[i], 1);
    cycles(150);
    foreach (waiters[i]) begin
      first_descriptor_cycle[waiters[i]] = -1;
      post(waiters[i], 1);
    end
    cycles(150);
    reg_write(REG_CONTROL, 32'h2);
    drain(4000, "case scanner_rows");

    // order of the first descriptors, as rows
    foreach (waiters[i])
      if (first_descriptor_cycle[waiters[i]] < 0)
        fail($sformatf("case scanner_rows: qp %0d sent nothing", waiters[i]));
    order = waiters;
    order.sort(qp) with (first_descriptor_cycle[qp]);
    rows = "";
    descents = 0;
    foreach (order[i]) begin
      rows = {rows, $sformatf(" %0d", order[i] >> 6)};
      if ((order[i] >> 6) > (order[(i + 1) % order.size()] >> 6))
        descents++;
    end
    if (descents != 1)
      fail($sformatf("case scanner_rows: re-armed queue pairs sent in rows%s, not in round-robin order of rows", rows));
    $display("case scanner_rows: rows%s, %0d core cycles", rows, cycle - start);
  endtask

  // event stream at the ack port, each event for a queue pair without a context
  bit event_stream_on;
  int event_stream_qps[$];
  int event_stream_next;
  int event_stream_gaps;
  int event_stream_stall;
  int event_stream_stall_max;

  task automatic event_stream_start();
    event_stream_qps.delete();
    for (int row = 63; row >= 0 && event_stream_qps.size() < 160; row--)
      for (int set = 0; set < 64; set += 5)
        if (!qp_touched[(row << 6) | set] && !model.resident[(row << 6) | set] && !model.fetching[(row << 6) | set])
          event_stream_qps.push_back((row << 6) | set);
    event_stream_next = 0;
    event_stream_on = 1;
    fork
      while (event_stream_on) begin
        int queued;
        queued = 0;
        foreach (event_queue[i])
          if (event_queue[i].flavor == FLAVOR_RAW_DROP)
            queued++;
        for (; queued < 4; queued++) begin
          schedule_raw_drop(make_event(event_stream_qps[event_stream_next], 0, random_word()), 0);
          event_stream_next = (event_stream_next + 1) % event_stream_qps.size();
        end
        @(posedge clk_core);
        if (!ack_valid)
          event_stream_gaps++;
        event_stream_stall = ack_valid && !s_ack_ready ? event_stream_stall + 1 : 0;
        if (event_stream_stall > event_stream_stall_max)
          event_stream_stall_max = event_stream_stall;
      end
    join_none
    cycles(60);
    event_stream_gaps = 0;
    event_stream_stall = 0;
    event_stream_stall_max = 0;
  endtask

  task automatic event_stream_stop(string where);
    event_stream_on = 0;
    cycles(2);
    if (event_stream_gaps != 0)
      fail($sformatf("%s: ack_valid low in %0d cycles of the event stream", where, event_stream_gaps));
  endtask

  // Events at the ack port in every cycle, each dropped at the lookup. A
  // doorbell waits behind at most one event at the lookup, so a hit keeps
  // the latency of 12 cycles plus one, and doorbells that wait in the intake
  // are looked up one every two cycles.
  task automatic events_every_cycle();
    int qps[$];
    int start;
    int worst;
    int first_moved;
    int last_moved;
    int moved_before;
    int events_before;
    start = cycle;
    for (int i = 0; i < 16; i++) begin
      int qp;
      qp = spread_qp(2400 + i);
      new_qp(qp);
      directed[qp] = 1;
      qps.push_back(qp);
      post(qp, 1);
    end
    drain(4000, "case events_every_cycle setup");
    events_before = model.events_dropped;
    event_stream_start();

    // one doorbell at a time
    worst = 0;
    foreach (qps[i]) begin
      int wait_start;
      latency_qp = qps[i];
      latency_start = -1;
      latency_result = -1;
      post(qps[i], 1);
      wait_start = cycle;
      while (latency_result < 0 && cycle - wait_start < 200)
        cycles(1);
      if (latency_result < 0)
        fail($sformatf("case events_every_cycle: no descriptor for qp %0d within 200 cycles of its doorbell, events at the ack port in every cycle", qps[i]));
      else if (latency_result > 13)
        fail($sformatf("case events_every_cycle: hit latency of qp %0d is %0d cycles with events at the ack port in every cycle, more than 12 and one lookup",
                       qps[i], latency_result));
      if (latency_result > worst)
        worst = latency_result;
      cycles(random_range(15, 30));
    end
    latency_qp = -1;

    // two doorbells for each queue pair, back to back and paused, so that
    // their operations find their bank slots free
    reg_write(REG_CONTROL, 32'h3);
    cycles(40);
    moved_before = doorbells_moved;
    first_moved = -1;
    last_moved = -1;
    foreach (qps[i]) begin
      post(qps[i], 1);
      post(qps[i], 1);
    end
    for (int waited = 0; waited < 400 && doorbells_moved - moved_before < 32; waited++) begin
      cycles(1);
      if (first_moved < 0 && doorbells_moved != moved_before)
        first_moved = cycle;
      last_moved = cycle;
    end
    if (doorbells_moved - moved_before < 32)
      fail($sformatf("case events_every_cycle: %0d of 32 doorbells moved within 400 cycles, events at the ack port in every cycle",
                     doorbells_moved - moved_before));
    else if (last_moved - first_moved > 2 * 31 + 4)
      fail($sformatf("case events_every_cycle: 32 doorbells back to back took %0d cycles from the first to the last, more than two a lookup turn",
                     last_moved - first_moved));
    reg_write(REG_CONTROL, 32'h2);
    event_stream_stop("case events_every_cycle");
    drain(6000, "case events_every_cycle");
    $display("case events_every_cycle: %0d events dropped at the lookup, worst hit %0d cycles, 32 doorbells in %0d cycles, %0d core cycles",
             model.events_dropped - events_before, worst, last_moved - first_moved, cycle - start);
  endtask

  // Scanner inserts in every cycle beside an event at the ack port in every
  // cycle. At limit 1, 160 queue pairs post one packet each while paused, so
  // 32 wait in the window and the rest in the bitmap, and after the pause
  // each entry leaves at its one issue and the scanner inserts the next
  // queue pair. An event waits behind at most one scanner insert at the
  // lookup, so the ack port must keep moving. The bound of 40 cycles covers
  // the side-op queue waiting for bank slots, which stalls every lookup.
  task automatic scanner_beside_events();
    int qps[$];
    int start;
    int sent;
    int burst;
    int limit_before;
    start = cycle;
    limit_before = model.read_limit();
    for (int i = 0; i < 160; i++) begin
      int qp;
      qp = spread_qp(2500 + i);
      new_qp(qp);
      directed[qp] = 1;
      qps.push_back(qp);
      post(qp, 1);
    end
    drain(8000, "case scanner_beside_events setup");
    reg_write(REG_INFLIGHT_LIMIT, 32'd1);
    reg_write(REG_CONTROL, 32'h3);
    sent = descriptors_moved;
    foreach (qps[i]) begin
      hold_acks[qps[i]] = 1;
      post(qps[i], 1);
    end
    while (doorbell_queue.size() != 0 || doorbell_valid)
      cycles(1);
    cycles(60);
    event_stream_start();
    reg_write(REG_CONTROL, 32'h2);
    burst = cycle;
    while (descriptors_moved - sent < 160 && cycle - burst < 2000)
      cycles(1);
    burst = cycle - burst;
    event_stream_stop("case scanner_beside_events");
    if (descriptors_moved - sent < 160)
      fail($sformatf("case scanner_beside_events: %0d of 160 packets sent after the pause", descriptors_moved - sent));
    if (event_stream_stall_max > 40)
      fail($sformatf("case scanner_beside_events: the ack port stalled for %0d cycles while the scanner inserted 128 queue pairs, an event at the lookup behind more than one scanner insert",
                     event_stream_stall_max));
    foreach (qps[i]) begin
      hold_acks[qps[i]] = 0;
      ack_all(qps[i]);
    end
    drain(8000, "case scanner_beside_events");
    reg_write(REG_INFLIGHT_LIMIT, 32'(limit_before));
    $display("case scanner_beside_events: 160 packets in %0d cycles after the pause, longest stall of the ack port %0d cycles, %0d core cycles",
             burst, event_stream_stall_max, cycle - start);
  endtask

  task automatic test_race();
    max_cycles = 60000;
    add_qps(2200, 96, 0, 24'hff_ffff);
    doorbell_count_min = 1;
    doorbell_count_max = 4;
    doorbell_target = 6;
    ack_every = 1;
    ack_delay_min = 3;
    ack_delay_max = 20;
    run_traffic(5000);
    drain(20000, "race, limit 64");
    reg_write(REG_INFLIGHT_LIMIT, 32'd2);
    doorbell_count_max = 12;
    doorbell_target = 16;
    run_traffic(4000);
    drain(20000, "race, limit 2");
    same_cycle_pick();
    merge_room_once();
    scanner_rows();
    events_every_cycle();
    scanner_beside_events();
    check_counters("race");
  endtask

  task automatic class_phase(int length, output int counts[8]);
    int first[8];
    for (int c = 0; c < 8; c++)
      first[c] = class_count[c];
    cycles(length);
    for (int c = 0; c < 8; c++)
      counts[c] = class_count[c] - first[c];
  endtask

  task automatic wait_retransmit(int qp, int flavor, string what);
    int seen;
    int start;
    seen = class_watch_retransmits;
    for (int attempt = 0; attempt < 4 && class_watch_retransmits == seen; attempt++) begin
      start = cycle;
      while ((rewind_scheduled[qp] || model.rewind_pending[qp] || model.inflight(qp) == 0) && cycle - start < 400)
        cycles(1);
      schedule_event(qp, flavor, 0, 0);
      start = cycle;
      while (class_watch_retransmits == seen && cycle - start < 400)
        cycles(1);
    end
    if (class_watch_retransmits == seen)
      fail($sformatf("case class_kept: qp %0d sent nothing again after a %s", qp, what));
  endtask

  // A class 5 doorbell for a queue pair whose earlier doorbells carried
  // class 1 finds the window full. Every later entry of the queue pair, made
  // by the scanner after the re-arm, after the limit and after rewinds,
  // carries class 5 and is charged to class 5.
  task automatic class_kept();
    int qp;
    int counts[8];
    int start;
    int sent;
    int begin_cycle;
    real ratio;
    begin_cycle = cycle;
    qp = spread_qp(2440);
    new_qp(qp);
    qp_class_of[qp] = 1;
    directed[qp] = 1;
    for (int i = 0; i < 8; i++) begin
      new_qp(spread_qp(2450 + i));
      qp_class_of[spread_qp(2450 + i)] = 0;
    end
    foreach (qp_list[i])
      post(qp_list[i], 2);
    drain(6000, "case class_kept setup");
    reg_write(REG_QUANTUM0, 32'd2);
    reg_write(REG_QUANTUM0 + 12'd4, 32'd1);
    reg_write(REG_QUANTUM0 + 12'd20, 32'd12);

    // paused, 40 doorbells fill the window, then the class 5 doorbell
    reg_write(REG_CONTROL, 32'h3);
    foreach (qp_list[i])
      if (qp_list[i] != qp)
        post(qp_list[i], 4);
    wait_doorbells_taken(60);
    qp_class_of[qp] = 5;
    class_watch_qp = qp;
    class_watch_class = 5;
    class_watch_wrong = 0;
    class_watch_retransmits = 0;
    post(qp, 1600);
    wait_doorbells_taken(40);

    // against a backlog of class 0 only
    foreach (qp_list[i])
      if (qp_class_of[qp_list[i]] == 5)
        directed[qp_list[i]] = 1;
    reg_write(REG_CONTROL, 32'h2);
    doorbell_count_min = 32;
    doorbell_count_max = 64;
    doorbell_target = 160;
    ack_every = 4;
    ack_delay_min = 4;
    ack_delay_max = 16;
    generate_doorbells = 1;
    cycles(300);
    class_phase(1500, counts);
    generate_doorbells = 0;
    ratio = real'(counts[5]) / real'(counts[0] == 0 ? 1 : counts[0]);
    $display("case class_kept: qp %0d (class 5, quantum 12) against class 0 (quantum 2): %0d and %0d descriptors, ratio %0.2f",
             qp, counts[5], counts[0], ratio);
    if (counts[1] != 0)
      fail($sformatf("case class_kept: %0d descriptors of class 1, whose only queue pair now posts with class 5", counts[1]));
    if (ratio < 1.2)
      fail($sformatf("case class_kept: qp %0d with class 5 doorbells sent %0d descriptors against %0d of class 0 with quanta 12 and 2 (class 1 has quantum 1), so its picks are not charged to class 5",
                     qp, counts[5], counts[0]));

    // with no further doorbell: the entry empties at the limit and the ACK
    // re-arms the queue pair, then a NAK and a timeout rewind it
    if (model.credits[qp] < 200)
      fail($sformatf("case class_kept: qp %0d has only %0d credits left for the rest of the case", qp, model.credits[qp]));
    hold_acks[qp] = 1;
    start = cycle;
    while (model.inflight(qp) < 64 && cycle - start < 1000)
      cycles(1);
    cycles(60);
    if (model.inflight(qp) != 64)
      fail($sformatf("case class_kept: qp %0d reached %0d in flight, not its limit of 64", qp, model.inflight(qp)));
    sent = qp_descriptors[qp];
    hold_acks[qp] = 0;
    ack_all(qp);
    wait_descriptors(qp, sent + 32, 600);
    if (qp_descriptors[qp] < sent + 32)
      fail($sformatf("case class_kept: qp %0d sent %0d packets after the ACK that made room at its limit", qp, qp_descriptors[qp] - sent));
    wait_retransmit(qp, FLAVOR_NAK, "NAK");
    wait_retransmit(qp, FLAVOR_TIMEOUT, "timeout");
    drain(20000, "case class_kept");
    $display("case class_kept: qp %0d, %0d descriptors, %0d retransmitted, %0d with a class other than 5, %0d core cycles",
             qp, qp_descriptors[qp], class_watch_retransmits, class_watch_wrong, cycle - begin_cycle);
    class_watch_qp = -1;
  endtask

  task automatic test_classes();
    int counts[8];
    int start;
    int moved;
    real ratio;
    max_cycles = 60000;
    for (int i = 0; i < 32; i++) begin
      int qp;
      qp = spread_qp(2400 + i);
      touch(qp);
      qp_class_of[qp] = i < 16 ? 0 : 5;
      model.set_host_psn(qp, random_range(0, 24'hff_ffff));
    end
    warm_all(4);
    reg_write(REG_QUANTUM0, 32'd4);
    reg_write(REG_QUANTUM0 + 12'd20, 32'd12);
    doorbell_count_min = 32;
    doorbell_count_max = 64;
    doorbell_target = 160;
    ack_delay_min = 4;
    ack_delay_max = 16;
    generate_doorbells = 1;
    cycles(800);
    class_phase(3000, counts);
    ratio = real'(counts[5]) / real'(counts[0] == 0 ? 1 : counts[0]);
    $display("classes 0 and 5 at quanta 4 and 12: %0d and %0d descriptors, ratio %0.2f", counts[0], counts[5], ratio);
    if (ratio < 2.0 || ratio > 4.0)
      fail($sformatf("class 5 to class 0 ratio %0.2f with quanta 12 and 4", ratio));
    reg_write(REG_QUANTUM0, 32'd0);
    reg_write(REG_QUANTUM0 + 12'd20, 32'd1);
    cycles(300);
    class_phase(2000, counts);
    ratio = real'(counts[5]) / real'(counts[0] == 0 ? 1 : counts[0]);
    $display("classes 0 and 5 at quanta 0 and 1: %0d and %0d descriptors, ratio %0.2f", counts[0], counts[5], ratio);
    if (ratio < 0.7 || ratio > 1.4)
      fail($sformatf("class 5 to class 0 ratio %0.2f with quanta 1 and 0 (read as 1)", ratio));

    // pause stops new picks
    reg_write(REG_CONTROL, 32'h1);
    generate_doorbells = 0;
    cycles(400);
    reg_write(REG_CONTROL, 32'h0);
    drain(20000, "classes");

    // one class alone gets every cycle
    reg_write(REG_QUANTUM0, 32'd1);
    for (int i = 16; i < 32; i++)
      quiet_until[qp_list[i]] = cycle + 4000;
    generate_doorbells = 1;
    cycles(600);
    class_phase(1500, counts);
    $display("class 0 alone: %0d descriptors in 1500 cycles", counts[0]);
    if (counts[0] < 1350)
      fail($sformatf("class 0 alone sent %0d descriptors in 1500 cycles", counts[0]));
    generate_doorbells = 0;
    drain(20000, "one class");

    // one queue pair streaming
    for (int i = 0; i < 32; i++)
      quiet_until[qp_list[i]] = i == 3 ? 0 : cycle + 100000;
    doorbell_count_min = 64;
    doorbell_count_max = 64;
    doorbell_target = 128;
    ack_delay_min = 4;
    ack_delay_max = 8;
    generate_doorbells = 1;
    cycles(300);
    start = cycle;
    moved = descriptors_moved;
    cycles(2000);
    $display("FIGURE single_qp_descriptors_per_cycle %0.3f", real'(descriptors_moved - moved) / 2000.0);
    generate_doorbells = 0;
    drain(20000, "single queue pair");
    for (int i = 0; i < 32; i++)
      quiet_until[qp_list[i]] = 0;
    class_kept();
    check_counters("classes");
  endtask

  event bench_up;

  // The block may hold an event in its queue for a long time, for example
  // behind a NAK while the resend table is full. A queue pair whose timeout
  // found nothing in flight at the port therefore gets no doorbell until
  // EVENTS_DROPPED shows the timeout applied. Otherwise a packet picked first
  // would meet the timeout and be sent again.
  initial begin
    @(bench_up);
    forever begin
      int id;
      wait (drops_awaited > drops_seen);
      id = ahb_post(0, REG_EVENTS_DROPPED, 32'h0, 3'd2);
      ahb_wait(id);
      if (!ahb_result_error[id] && int'(ahb_result_data[id]) > drops_seen)
        drops_seen = int'(ahb_result_data[id]);
      cycles(8);
    end
  end

  // Each test runs in a process of its own, which keeps every compiled unit
  // of the bench small.
  initial begin
    @(bench_up);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  event miss_done;

  initial begin
    @(bench_up);
    if (test_name == "miss") begin
      test_miss();
      -> miss_done;
    end
  end

  initial begin
    @(miss_done);
    fill_beside_issues();
    finish_run();
  end

  event gobackn_done;
  event late_doorbells_done;

  initial begin
    @(bench_up);
    if (test_name == "gobackn") begin
      test_gobackn();
      -> gobackn_done;
    end
  end

  initial begin
    @(gobackn_done);
    retire_late_doorbells();
    -> late_doorbells_done;
  end

  initial begin
    @(late_doorbells_done);
    retire_pending_write_back();
    retire_late_no_victim();
    retire_late_parked_full();
    finish_run();
  end

  initial begin
    @(bench_up);
    if (test_name == "retire_heads") begin
      test_retire_heads();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "limit") begin
      test_limit();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "race") begin
      test_race();
      finish_run();
    end
  end

  initial begin
    @(bench_up);
    if (test_name == "classes") begin
      test_classes();
      finish_run();
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    checks_enabled = 0;
    max_cycles = 60000;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    doorbell_valid = 0;
    doorbell_data = '0;
    fill_valid = 0;
    fill_data = '0;
    ack_valid = 0;
    ack_data = '0;
    descriptor_ready = 0;
    fetch_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_address_active = 0;
    ahb_data_active = 0;
    ahb_issued = 0;
    ahb_completed = 0;
    fabric_cycle = 0;
    fabric_release_edges = 0;
    ahb_wait_cycles = 0;
    last_hreadyout = 1;
    last_hresp = 0;
    s_hreadyout = 0;
    s_hresp = 0;
    s_hrdata = '0;
    fabric_port_at_edge = 0;
    fabric_sync_first = 1;
    fabric_reset_history = '0;
    fabric_reset_seen = 0;
    s_doorbell_ready = 0;
    s_fill_ready = 0;
    s_ack_ready = 0;
    s_descriptor_valid = 0;
    s_descriptor_data = '0;
    s_fetch_valid = 0;
    s_fetch_data = '0;
    core_edge_time = 0;
    fabric_edge_time = 0;
    core_port_at_edge = 0;
    fall_edges = 0;
    start_pending = 1;
    draining_fills = 0;
    retire_open = 0;
    held_descriptor = 0;
    held_descriptor_data = '0;
    held_fetch = 0;
    held_fetch_data = '0;
    descriptors_moved = 0;
    doorbells_moved = 0;
    total_fetches = 0;
    total_writebacks = 0;
    latency_qp = -1;
    latency_start = -1;
    latency_result = -1;
    quiet_cycles = 0;
    pause_check_from = -1;
    reset_edges = 0;
    release_edges = 1000;
    presented_flavor = 0;
    for (int c = 0; c < 8; c++)
      class_count[c] = 0;
    ready_high_cycles = 0;
    probe_qp = -1;
    slot_watch = 0;
    class_watch_qp = -1;
    class_watch_class = 0;
    class_watch_wrong = 0;
    class_watch_retransmits = 0;
    keep_fills = 0;
    old_fills_taken = 0;
    fill_stall = 0;
    for (int qp = 0; qp < 4096; qp++) begin
      qp_touched[qp] = 0;
      qp_class_of[qp] = qp % 8;
      queued_count[qp] = 0;
      since_ack[qp] = 0;
      scheduled_events[qp] = 0;
      rewind_scheduled[qp] = 0;
      last_event_cycle[qp] = -1000;
      quiet_until[qp] = 0;
      last_descriptor_cycle[qp] = 0;
      first_descriptor_cycle[qp] = -1;
      hold_acks[qp] = 0;
      directed[qp] = 0;
      qp_descriptors[qp] = 0;
      qp_fetches[qp] = 0;
      qp_requests[qp] = 0;
      first_descriptor_data[qp] = '0;
      drop_awaited[qp] = 0;
    end
    drops_awaited = 0;
    drops_seen = 0;
    configure_defaults();
    rst_core_n = 0;
    rst_fabric_n = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'(seed) * 64'hd6e8_feb8_6659_fd93;
    traffic_checksum = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new(int'(random_word() % 1000));

    start_up();
    if (!(test_name inside {"workload", "latency", "miss", "gobackn", "limit", "overflow", "backpressure", "random",
                            "core_reset", "fabric_reset", "race", "classes", "retire_heads"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    -> bench_up;
  end

endmodule
