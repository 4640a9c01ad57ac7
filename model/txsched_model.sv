package txsched_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QPS = 4096;
  localparam int PSN_MASK = 24'hff_ffff;
  localparam int CREDIT_MAX = 65535;

  typedef enum int {
    EVENT_ADVANCE,
    EVENT_REWIND,
    EVENT_DROPPED
  } event_result_e;

  function automatic int psn_distance(int to_psn, int from_psn);
    return (to_psn - from_psn) & PSN_MASK;
  endfunction

  // 64-bit mix of a queue pair, salt and word number
  function automatic logic [63:0] static_mix(int qp, int salt, int word);
    logic [63:0] mix;
    mix = 64'h9e37_79b9_7f4a_7c15 * (64'(qp) + 64'(salt) * 64'd4099 + 64'(word) * 64'd16777259 + 64'd1);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hbf58_476d_1ce4_e5b9;
    mix = mix ^ (mix >> 32);
    return mix;
  endfunction

  // static context of a queue pair, fixed per run by the salt
  // Every field differs between queue pairs and words, so a dropped, swapped
  // or stale word shows in the descriptor. A field that comes out 0 is given
  // another value instead of a fixed bit, so no descriptor bit is constant
  // over the queue pairs and a stuck bit shows too.
  function automatic logic [191:0] static_image(int qp, int salt);
    logic [63:0] mix [3];
    logic [191:0] image;
    for (int word = 0; word < 3; word++)
      mix[word] = static_mix(qp, salt, word);
    image = '0;
    image[11:0] = 12'(qp);
    image[15:12] = mix[0][3:0];
    image[23:16] = mix[0][11:4];
    image[47:24] = mix[0][35:12];
    image[63:48] = mix[0][63:48];
    image[95:64] = mix[1][31:0];
    image[159:96] = {mix[2][31:0], mix[1][63:32]};
    image[191:160] = mix[2][63:32];
    if (image[15:12] == '0)
      image[15:12] = 4'(qp % 15 + 1);
    if (image[23:16] == '0)
      image[23:16] = 8'(qp % 255 + 1);
    if (image[47:24] == '0)
      image[47:24] = 24'(qp + 1);
    if (image[159:108] == '0)
      image[159:108] = 52'(qp + 1);
    return image;
  endfunction

  // descriptor fields taken from the static context
  function automatic logic [87:0] static_descriptor_fields(logic [191:0] image);
    return {image[159:108], image[47:24], image[23:16], image[15:12]};
  endfunction

  class txsched_model;

    // configuration as the core holds it
    int limit;
    bit pause;
    bit started;
    int quantum[8];

    // per queue pair, as observed at the ports
    int credits[QPS];
    int next_psn[QPS];
    int oldest_psn[QPS];
    int high_psn[QPS];
    bit resident[QPS];
    bit fetching[QPS];
    bit doorbell_since_fill[QPS];
    bit rewind_pending[QPS];
    int rewind_psn[QPS];
    int granted_bound[QPS];
    int rewind_limit[QPS];
    int lines_held;
    int recent_qp[8];
    int recent_count[8];
    int recent_next;
    int qp_class[QPS];
    bit [7:0] class_mask[QPS];
    bit class_known[QPS];
    logic [191:0] context_static[QPS];
    logic [191:0] first_static[QPS];
    int fills_taken[QPS];
    bit retire_pending[QPS];
    bit retired[QPS];
    logic [191:0] retired_static[QPS];

    // host images kept by the context DMA
    int host_next[QPS];
    int host_oldest[QPS];
    int host_generation[QPS];
    bit image_renewed[QPS];
    int salt;

    // counters and error status
    int doorbells_dropped;
    int doorbells_dropped_free;
    int fills_unmatched;
    int events_dropped;
    int descriptors_sent;
    int fetches_sent;
    int writebacks_sent;
    bit [2:0] error_status;

    // totals for the report
    longint posted_total;
    longint issued_total;
    int rewinds_seen;
    int retransmits_seen;
    int wraps_seen;
    int acks_taken;

    // descriptors whose static fields were checked, by kind of line
    int static_checked;
    int static_retransmits;
    int static_refetched;
    int static_refetched_retransmits;
    int static_new_image;
    int static_new_image_retransmits;

    string error;

    function new(int run_salt);
      salt = run_salt;
      for (int qp = 0; qp < QPS; qp++) begin
        host_next[qp] = 0;
        host_oldest[qp] = 0;
        host_generation[qp] = 0;
        image_renewed[qp] = 0;
        fills_taken[qp] = 0;
        first_static[qp] = '0;
      end
      posted_total = 0;
      issued_total = 0;
      rewinds_seen = 0;
      retransmits_seen = 0;
      wraps_seen = 0;
      acks_taken = 0;
      static_checked = 0;
      static_retransmits = 0;
      static_refetched = 0;
      static_refetched_retransmits = 0;
      static_new_image = 0;
      static_new_image_retransmits = 0;
      core_reset();
    endfunction

    function void set_host_psn(int qp, int psn);
      host_next[qp] = psn & PSN_MASK;
      host_oldest[qp] = psn & PSN_MASK;
      if (!resident[qp] && !fetching[qp]) begin
        next_psn[qp] = host_next[qp];
        oldest_psn[qp] = host_oldest[qp];
        high_psn[qp] = host_next[qp];
      end
    endfunction

    // the host sets up the image of a new or retired queue pair with new keys
    function void set_host_image(int qp, int psn);
      host_generation[qp]++;
      image_renewed[qp] = 1;
      set_host_psn(qp, psn);
    endfunction

    function logic [191:0] host_static(int qp);
      return static_image(qp, salt + 7919 * host_generation[qp]);
    endfunction

    // core reset drops every context without write-back
    function void core_reset();
      limit = 64;
      pause = 0;
      started = 0;
      for (int c = 0; c < 8; c++)
        quantum[c] = 8;
      for (int qp = 0; qp < QPS; qp++) begin
        credits[qp] = 0;
        next_psn[qp] = host_next[qp];
        oldest_psn[qp] = host_oldest[qp];
        high_psn[qp] = host_next[qp];
        resident[qp] = 0;
        fetching[qp] = 0;
        doorbell_since_fill[qp] = 0;
        rewind_pending[qp] = 0;
        rewind_psn[qp] = 0;
        granted_bound[qp] = 0;
        rewind_limit[qp] = 0;
        qp_class[qp] = 0;
        class_mask[qp] = '0;
        class_known[qp] = 0;
        context_static[qp] = '0;
        retire_pending[qp] = 0;
        retired[qp] = 0;
        retired_static[qp] = '0;
      end
      lines_held = 0;
      for (int i = 0; i < 8; i++) begin
        recent_qp[i] = -1;
        recent_count[i] = 0;
      end
      recent_next = 0;
      doorbells_dropped = 0;
      doorbells_dropped_free = 0;
      fills_unmatched = 0;
      events_dropped = 0;
      descriptors_sent = 0;
      fetches_sent = 0;
      writebacks_sent = 0;
      error_status = '0;
      error = "";
    endfunction

    function int inflight(int qp);
      return psn_distance(next_psn[qp], oldest_psn[qp]);
    endfunction

    function bit outstanding(int qp, int psn);
      return psn_distance(psn, oldest_psn[qp]) < inflight(qp);
    endfunction

    // credits plus packets in flight, unchanged by issues and rewinds
    function int posted_open(int qp);
      return credits[qp] + inflight(qp);
    endfunction

    function int stored_limit(int value);
      return (value & 16'hffff) == 0 ? 1 : (value & 16'hffff);
    endfunction

    // A raise may reach the core before the write completes, so it counts
    // from the start of the write.
    function void write_limit_start(int value);
      if (stored_limit(value) > limit) begin
        limit = stored_limit(value);
        for (int qp = 0; qp < QPS; qp++)
          if (rewind_pending[qp] && rewind_limit[qp] < limit)
            rewind_limit[qp] = limit;
      end
    endfunction

    // An entry keeps the allowance granted under the old limit, so after a
    // lowering each queue pair may still reach in flight plus allowance as
    // it stood. That sum is at most the old limit and at most credits plus
    // in flight, and only ACKs and rewinds lower it.
    function void write_limit(int value);
      int lowered;
      lowered = stored_limit(value);
      if (lowered < limit)
        for (int qp = 0; qp < QPS; qp++) begin
          int bound;
          bound = granted_bound[qp] > limit ? granted_bound[qp] : limit;
          granted_bound[qp] = bound < posted_open(qp) ? bound : posted_open(qp);
        end
      limit = lowered;
    endfunction

    function void lower_bound(int qp, int packets);
      granted_bound[qp] = granted_bound[qp] > packets ? granted_bound[qp] - packets : 0;
    endfunction

    // The block may have applied the rewind and inserted the queue pair again
    // at any limit in force since the event moved, before a lowering that
    // the model saw first.
    function void rewind_bound(int qp, int packets);
      lower_bound(qp, packets);
      if (granted_bound[qp] < rewind_limit[qp])
        granted_bound[qp] = rewind_limit[qp];
      if (granted_bound[qp] > posted_open(qp))
        granted_bound[qp] = posted_open(qp);
    endfunction

    function int inflight_bound(int qp);
      return granted_bound[qp] > limit ? granted_bound[qp] : limit;
    endfunction

    function int read_limit();
      return limit;
    endfunction

    // the start bit is set-only until the next core reset
    function void write_control(logic [31:0] value);
      pause = value[0];
      if (value[1])
        started = 1;
    endfunction

    function logic [31:0] read_control();
      return {30'h0, started, pause};
    endfunction

    // doorbell beat accepted; returns 1 when the count reaches the credits
    function bit doorbell(logic [63:0] beat);
      int qp;
      int count;
      qp = int'(beat[11:0]);
      count = int'(beat[31:16]);
      doorbell_since_fill[qp] = 1;
      if (image_renewed[qp]) begin
        retired[qp] = 0;
        image_renewed[qp] = 0;
      end
      // an entry takes the latest class when inserted, so an older one may still be in use
      if (!class_known[qp] || int'(beat[14:12]) != qp_class[qp]) begin
        qp_class[qp] = int'(beat[14:12]);
        class_mask[qp] |= 8'(1 << qp_class[qp]);
        class_known[qp] = 1;
      end
      recent_qp[recent_next] = qp;
      recent_count[recent_next] = 0;
      recent_next = (recent_next + 1) % 8;
      if (count == 0 || posted_open(qp) + count > CREDIT_MAX) begin
        doorbells_dropped++;
        error_status[0] = 1;
        return 0;
      end
      recent_count[(recent_next + 7) % 8] = count;
      credits[qp] += count;
      posted_total += count;
      return 1;
    endfunction

    // descriptor beat taken by the packet engine
    function bit descriptor(logic [127:0] beat);
      int qp;
      int psn;
      bit retransmit;
      bit expect_retransmit;
      logic [191:0] image;
      qp = int'(beat[11:0]);
      psn = int'(beat[39:16]);
      retransmit = beat[15];
      image = context_static[qp];
      descriptors_sent++;
      issued_total++;
      if (retired[qp]) begin
        error = $sformatf("descriptor for qp %0d psn %06h after STATUS[1] read 0 for its retire", qp, psn);
        return 0;
      end
      if (!resident[qp] && retired_static[qp] != '0 && beat[127:40] == static_descriptor_fields(retired_static[qp])) begin
        error = $sformatf("descriptor for qp %0d psn %06h carries the image it had before its retire", qp, psn);
        return 0;
      end
      if (!resident[qp]) begin
        error = $sformatf("descriptor for qp %0d, which has no context filled", qp);
        return 0;
      end
      if (class_known[qp] && !class_mask[qp][beat[14:12]]) begin
        error = $sformatf("descriptor qp %0d class %0d, the latest doorbell carries %0d (classes allowed %b)",
                          qp, beat[14:12], qp_class[qp], class_mask[qp]);
        return 0;
      end
      if (int'(beat[14:12]) == qp_class[qp])
        class_mask[qp] = 8'(1 << qp_class[qp]);
      if (beat[127:40] != static_descriptor_fields(image)) begin
        error = $sformatf("descriptor qp %0d static fields %h, the context image gives %h (WQE page %h, destination qp %h, path %h, mtu %h)",
                          qp, beat[127:40], static_descriptor_fields(image), image[159:108], image[47:24], image[23:16], image[15:12]);
        return 0;
      end
      if (rewind_pending[qp] && psn == rewind_psn[qp]) begin
        rewind_bound(qp, psn_distance(next_psn[qp], rewind_psn[qp]));
        credits[qp] += psn_distance(next_psn[qp], rewind_psn[qp]);
        next_psn[qp] = rewind_psn[qp];
        rewind_pending[qp] = 0;
        rewinds_seen++;
      end
      if (psn != next_psn[qp]) begin
        error = $sformatf("descriptor qp %0d psn %06h, expected %06h%s", qp, psn, next_psn[qp],
                          rewind_pending[qp] ? $sformatf(" or rewind to %06h", rewind_psn[qp]) : "");
        return 0;
      end
      if (credits[qp] <= 0) begin
        error = $sformatf("descriptor qp %0d psn %06h issued beyond the packets posted", qp, psn);
        return 0;
      end
      expect_retransmit = psn_distance(high_psn[qp], psn) != 0 && psn_distance(high_psn[qp], psn) < (1 << 23);
      if (retransmit != expect_retransmit) begin
        error = $sformatf("descriptor qp %0d psn %06h retransmit %0d, expected %0d (high mark %06h)",
                          qp, psn, retransmit, expect_retransmit, high_psn[qp]);
        return 0;
      end
      if (retransmit)
        retransmits_seen++;
      count_static(qp, retransmit);
      if (psn == PSN_MASK)
        wraps_seen++;
      credits[qp]--;
      next_psn[qp] = (psn + 1) & PSN_MASK;
      if (!expect_retransmit)
        high_psn[qp] = next_psn[qp];
      if (inflight(qp) > inflight_bound(qp)) begin
        error = $sformatf("descriptor qp %0d psn %06h makes %0d in flight, limit %0d%s", qp, psn, inflight(qp), limit,
                          granted_bound[qp] > limit ? $sformatf(", allowance kept from a higher limit up to %0d", granted_bound[qp]) : "");
        return 0;
      end
      return 1;
    endfunction

    // request beat taken by the context DMA
    function bit fetch_request(logic [63:0] beat);
      int qp;
      int psn;
      qp = int'(beat[11:0]);
      psn = int'(beat[39:16]);
      if (beat[15:14] != 0 || beat[63:40] != 0) begin
        error = $sformatf("request %h has nonzero reserved bits", beat);
        return 0;
      end
      if (beat[13:12] == 2'd2) begin
        writebacks_sent++;
        if (retired[qp]) begin
          error = $sformatf("write-back of qp %0d after STATUS[1] read 0 for its retire", qp);
          return 0;
        end
        if (!resident[qp]) begin
          error = $sformatf("write-back of qp %0d, which is not resident", qp);
          return 0;
        end
        if (rewind_pending[qp] || inflight(qp) != 0) begin
          error = $sformatf("write-back of qp %0d with %0d packets in flight", qp, inflight(qp));
          return 0;
        end
        if (psn != next_psn[qp]) begin
          error = $sformatf("write-back of qp %0d carries psn %06h, next psn is %06h", qp, psn, next_psn[qp]);
          return 0;
        end
        if (credits[qp] > unlooked_credits(qp)) begin
          error = $sformatf("write-back of qp %0d drops %0d credits that no recent doorbell explains", qp, credits[qp]);
          return 0;
        end
        host_next[qp] = psn;
        host_oldest[qp] = psn;
        resident[qp] = 0;
        lines_held--;
        return 1;
      end
      if (beat[13:12] == 2'd1) begin
        fetches_sent++;
        if (psn != 0) begin
          error = $sformatf("fetch of qp %0d carries psn %06h", qp, psn);
          return 0;
        end
        if (retired[qp]) begin
          error = $sformatf("fetch of qp %0d after STATUS[1] read 0 for its retire, with no doorbell since a new image", qp);
          return 0;
        end
        if (resident[qp]) begin
          error = $sformatf("fetch of qp %0d, which is resident", qp);
          return 0;
        end
        if (fetching[qp]) begin
          error = $sformatf("fetch of qp %0d, which is already being fetched", qp);
          return 0;
        end
        if (!doorbell_since_fill[qp]) begin
          error = $sformatf("fetch of qp %0d without a doorbell for it", qp);
          return 0;
        end
        if (lines_held >= 256) begin
          error = $sformatf("fetch of qp %0d while all 256 lines hold or await a context, so a write-back is missing", qp);
          return 0;
        end
        if (set_held(qp).len() != 0) begin
          error = $sformatf("fetch of qp %0d while the four ways of set %0d hold or await the contexts of qps%s",
                            qp, qp % 64, set_held(qp));
          return 0;
        end
        fetching[qp] = 1;
        lines_held++;
        return 1;
      end
      error = $sformatf("request %h has opcode %0d", beat, beat[13:12]);
      return 0;
    endfunction

    // the fill the context DMA returns for a fetch, read in link order
    function logic [255:0] fill_image(int qp);
      logic [255:0] image;
      image = '0;
      image[191:0] = host_static(qp);
      image[215:192] = 24'(host_next[qp]);
      image[239:216] = 24'(host_oldest[qp]);
      image[255:240] = '0;
      return image;
    endfunction

    // fill beat taken by the block; returns 1 when it matched a fetch
    function bit fill(logic [255:0] beat);
      int qp;
      qp = int'(beat[11:0]);
      if (!started || !fetching[qp]) begin
        fills_unmatched++;
        error_status[1] = 1;
        return 0;
      end
      fetching[qp] = 0;
      resident[qp] = 1;
      retired[qp] = 0;
      context_static[qp] = beat[191:0];
      if (fills_taken[qp] == 0)
        first_static[qp] = beat[191:0];
      fills_taken[qp]++;
      doorbell_since_fill[qp] = 0;
      next_psn[qp] = int'(beat[215:192]);
      oldest_psn[qp] = int'(beat[239:216]);
      high_psn[qp] = next_psn[qp];
      return 1;
    endfunction

    // event beat taken by the block
    function event_result_e event_beat(logic [47:0] beat);
      int qp;
      int psn;
      qp = int'(beat[11:0]);
      psn = int'(beat[39:16]);
      if (!resident[qp]) begin
        events_dropped++;
        error_status[2] = 1;
        return EVENT_DROPPED;
      end
      case (beat[13:12])
        2'd0: begin
          if (!rewind_pending[qp] && outstanding(qp, psn)) begin
            lower_bound(qp, psn_distance((psn + 1) & PSN_MASK, oldest_psn[qp]));
            oldest_psn[qp] = (psn + 1) & PSN_MASK;
            acks_taken++;
            return EVENT_ADVANCE;
          end
        end
        2'd1: begin
          if (!rewind_pending[qp] && outstanding(qp, psn)) begin
            lower_bound(qp, psn_distance(psn, oldest_psn[qp]));
            oldest_psn[qp] = psn;
            rewind_pending[qp] = 1;
            rewind_psn[qp] = psn;
            rewind_limit[qp] = limit;
            return EVENT_REWIND;
          end
        end
        2'd2: begin
          if (!rewind_pending[qp] && inflight(qp) != 0) begin
            rewind_pending[qp] = 1;
            rewind_psn[qp] = oldest_psn[qp];
            rewind_limit[qp] = limit;
            return EVENT_REWIND;
          end
        end
        default: ;
      endcase
      events_dropped++;
      error_status[2] = 1;
      return EVENT_DROPPED;
    endfunction

    // A retire is written, then applied once STATUS[1] reads 0. Descriptors
    // picked before it reached the window may come in between, and so may a
    // write-back of an eviction that came first. Late doorbells are those of
    // the queue pair that moved before the write and may reach the lookup
    // after the retire. Each is either applied before it or dropped.
    function void retire_write(int qp, int late);
      retire_pending[qp] = 1;
      doorbells_dropped_free += late;
    endfunction

    // No request of the queue pair may move after this until the host has
    // set up a new image and posted a doorbell for it.
    function void retire_done(int qp);
      retire_pending[qp] = 0;
      retired[qp] = 1;
      credits[qp] = 0;
      retired_static[qp] = context_static[qp];
      granted_bound[qp] = 0;
      if (!resident[qp])
        return;
      resident[qp] = 0;
      lines_held--;
      rewind_pending[qp] = 0;
      next_psn[qp] = host_next[qp];
      oldest_psn[qp] = host_oldest[qp];
      high_psn[qp] = host_next[qp];
    endfunction

    // The queue pairs of a set that hold or await a line, listed only when
    // they take all four ways. One whose retire is open may already have
    // lost its line, so it is not counted.
    function string set_held(int qp);
      string held;
      int count;
      held = "";
      count = 0;
      for (int row = 0; row < 64; row++) begin
        int other;
        other = (row << 6) | (qp % 64);
        if ((resident[other] || fetching[other]) && !retire_pending[other]) begin
          held = $sformatf("%s %0d", held, other);
          count++;
        end
      end
      return count >= 4 ? held : "";
    endfunction

    // credits of the last few doorbells, which may not have reached the tag lookup yet
    function int unlooked_credits(int qp);
      int sum;
      sum = 0;
      for (int i = 0; i < 8; i++)
        if (recent_qp[i] == qp)
          sum += recent_count[i];
      return sum;
    endfunction

    // A line filled again after an eviction, a retire or a core reset, and one
    // whose host image changed since the first fill, are counted apart.
    function void count_static(int qp, bit retransmit);
      static_checked++;
      if (retransmit)
        static_retransmits++;
      if (fills_taken[qp] > 1) begin
        static_refetched++;
        if (retransmit)
          static_refetched_retransmits++;
      end
      if (context_static[qp] != first_static[qp]) begin
        static_new_image++;
        if (retransmit)
          static_new_image_retransmits++;
      end
    endfunction

    // DOORBELLS_DROPPED as read. Drops of late doorbells are taken as they
    // are counted, and the rest stay free.
    function bit doorbells_dropped_read(int value);
      if (value < doorbells_dropped || value > doorbells_dropped + doorbells_dropped_free) begin
        error = $sformatf("DOORBELLS_DROPPED reads %0d, expected %0d%s", value, doorbells_dropped,
                          doorbells_dropped_free == 0 ? "" : $sformatf(" to %0d with late doorbells of a retired queue pair", doorbells_dropped + doorbells_dropped_free));
        return 0;
      end
      if (value != doorbells_dropped)
        error_status[0] = 1;
      doorbells_dropped_free -= value - doorbells_dropped;
      doorbells_dropped = value;
      return 1;
    endfunction

    // a late doorbell not yet counted may set bit 0 at any time
    function bit error_status_read(logic [2:0] value);
      if (value[0] && doorbells_dropped_free != 0)
        error_status[0] = 1;
      return value == error_status;
    endfunction

    // every late doorbell has passed the head of the intake
    function void late_doorbells_settled();
      doorbells_dropped_free = 0;
    endfunction

    function bit quiet(int qp);
      return credits[qp] == 0 && inflight(qp) == 0 && !rewind_pending[qp];
    endfunction

  endclass

endpackage
