module context_tags
  import txsched_pkg::*;
#(
  parameter int BUSY_COUNT = 6
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            lookup_valid,
  output logic                            lookup_ready,
  input  logic [QP_BITS-1:0]              lookup_qp,
  input  logic [CLASS_BITS-1:0]           lookup_class,
  input  logic [CREDIT_BITS-1:0]          lookup_count,
  output logic                            lookup_done,
  output logic                            lookup_retry,

  input  logic                            scan_valid,
  output logic                            scan_ready,
  input  logic [QP_BITS-1:0]              scan_qp,

  input  logic                            event_valid,
  output logic                            event_ready,
  input  logic [QP_BITS-1:0]              event_qp,
  input  logic [1:0]                      event_kind,
  input  logic [PSN_BITS-1:0]             event_psn,
  output logic                            event_dropped_miss,

  input  logic                            retire_request,
  input  logic [QP_BITS-1:0]              retire_qp,
  output logic                            retire_granted,
  output logic                            retire_missed,

  output logic                            side_valid,
  input  logic                            side_ready,
  output logic [2:0]                      side_kind,
  output logic [QP_BITS-1:0]              side_qp,
  output logic [CLASS_BITS-1:0]           side_class,
  output logic [LINE_BITS-1:0]            side_line,
  output logic [CREDIT_BITS-1:0]          side_count,
  output logic [PSN_BITS-1:0]             side_psn,
  output logic                            side_final,
  output logic [HOT_BITS-1:0]             side_hot,
  output logic [STATIC_BITS-1:0]          side_static,
  output logic                            side_victim_valid,
  output logic [QP_BITS-1:0]              side_victim_qp,

  output logic                            fill_match_valid,
  output logic [QP_BITS-1:0]              fill_match_qp,

  input  logic [BUSY_COUNT-1:0]           busy_lines_valid,
  input  logic [BUSY_COUNT*LINE_BITS-1:0] busy_lines,

  input  logic [LINES-1:0]                line_pinned,
  input  logic [LINES-1:0]                line_filling,
  input  logic [LINES*CLASS_BITS-1:0]     line_class,
  output logic                            class_write_valid,
  output logic [LINE_BITS-1:0]            class_write_line,
  output logic [CLASS_BITS-1:0]           class_write_class,
  output logic                            filling_set_valid,
  output logic [LINE_BITS-1:0]            filling_set_line,

  output logic [QP_BITS-1:0]              cam_qp,
  input  logic                            cam_hit,
  input  logic [3:0]                      cam_entry,
  input  logic                            cam_full,
  input  logic                            entry_free,

  output logic                            park_valid,
  output logic [3:0]                      park_entry,
  output logic [CLASS_BITS-1:0]           park_class,
  output logic [CREDIT_BITS-1:0]          park_count,

  output logic                            allocate_valid,
  output logic [QP_BITS-1:0]              allocate_qp,
  output logic [LINE_BITS-1:0]            allocate_line,
  output logic [CLASS_BITS-1:0]           allocate_class,
  output logic [CREDIT_BITS-1:0]          allocate_count,
  output logic                            allocate_victim_valid,
  output logic [QP_BITS-1:0]              allocate_victim_qp,

  input  logic                            handler_request,
  input  logic                            handler_request_fill,
  input  logic [QP_BITS-1:0]              handler_fill_qp,
  input  logic [LINE_BITS-1:0]            handler_fill_line,
  output logic                            handler_grant,
  input  logic [QP_BITS-1:0]              handler_op_qp,
  input  logic [CLASS_BITS-1:0]           handler_op_class,
  input  logic [LINE_BITS-1:0]            handler_op_line,
  input  logic [CREDIT_BITS-1:0]          handler_op_count,
  input  logic                            handler_op_final,
  input  logic [HOT_BITS-1:0]             fill_hot,
  input  logic [STATIC_BITS-1:0]          fill_static,
  output logic                            fill_taken
);

  localparam logic [2:0] SIDE_CREDIT = 3'd0;
  localparam logic [2:0] SIDE_INSERT = 3'd1;
  localparam logic [2:0] SIDE_ACK = 3'd2;
  localparam logic [2:0] SIDE_FILL = 3'd5;
  localparam logic [2:0] SIDE_VICTIM = 3'd6;
  localparam logic [2:0] SIDE_RETIRE = 3'd7;

  localparam logic [2:0] SOURCE_DOORBELL = 3'd0;
  localparam logic [2:0] SOURCE_SCAN = 3'd1;
  localparam logic [2:0] SOURCE_EVENT = 3'd2;
  localparam logic [2:0] SOURCE_FILL = 3'd3;
  localparam logic [2:0] SOURCE_REPLAY = 3'd4;
  localparam logic [2:0] SOURCE_RETIRE = 3'd5;

  // side-op queue depth
  // A lookup is granted only while the queue has room for it and for the
  // one ahead of it in stage 1, so stage 1 never waits on side_ready.
  localparam int QUEUE_DEPTH = 3;

  localparam int SET_BITS = $clog2(SETS);
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int TAG_WIDTH = 16;

  // tag macro
  logic                read_enable;
  logic [SET_BITS-1:0] read_address;
  logic [63:0]         read_data;
  logic                tag_write_enable;
  logic [SET_BITS-1:0] tag_write_address;
  logic [63:0]         tag_write_data;
  logic [63:0]         tag_write_mask;

  // valid bits and pseudo-LRU
  logic [SETS-1:0][WAYS-1:0] way_valid;
  logic [SETS-1:0][2:0]      plru;

  // registered victim tag write
  logic                victim_write_valid;
  logic [SET_BITS-1:0] victim_write_set;
  logic [WAY_BITS-1:0] victim_write_way;
  logic [QP_BITS-1:0]  victim_write_qp;

  // arbitration
  logic       queue_room;
  logic       recirculate;
  logic       grant_doorbell;
  logic       grant_scan;
  logic       grant_event;
  logic       grant_handler;
  logic       grant_retire;
  logic       grant_any;
  logic [1:0] round_robin;
  logic       hazard_now;

  // retire requester
  logic       retire_offer;
  logic       retire_busy;
  logic       retire_sleep;

  // stage 1
  logic                   stage_valid;
  logic                   stage_hazard;
  logic [2:0]             stage_source;
  logic [QP_BITS-1:0]     stage_qp;
  logic [CLASS_BITS-1:0]  stage_class;
  logic [CREDIT_BITS-1:0] stage_count;
  logic [1:0]             stage_kind;
  logic [PSN_BITS-1:0]    stage_psn;

  // side-op queue
  logic [QUEUE_DEPTH-1:0]                  queue_valid;
  logic [QUEUE_DEPTH-1:0][2:0]             queue_kind;
  logic [QUEUE_DEPTH-1:0][QP_BITS-1:0]     queue_qp;
  logic [QUEUE_DEPTH-1:0][CLASS_BITS-1:0]  queue_class;
  logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0]   queue_line;
  logic [QUEUE_DEPTH-1:0][CREDIT_BITS-1:0] queue_count;
  logic [QUEUE_DEPTH-1:0][PSN_BITS-1:0]    queue_psn;
  logic [QUEUE_DEPTH-1:0]                  queue_final;
  logic [QUEUE_DEPTH-1:0]                  queue_victim_valid;
  logic [QUEUE_DEPTH-1:0][QP_BITS-1:0]     queue_victim_qp;
  logic [1:0]                              queue_used;

  // stage 1 decision
  logic                   decide;
  logic [SET_BITS-1:0]    stage_set;
  logic [WAYS-1:0]        stage_ways_valid;
  logic [WAYS-1:0]        way_hit;
  logic                   hit;
  logic [WAY_BITS-1:0]    hit_way;
  logic [LINE_BITS-1:0]   hit_line;
  logic                   hit_filling;
  logic [WAYS-1:0]        way_pinned;
  logic [WAYS-1:0]        way_candidate;
  logic [WAYS-1:0]        way_empty;
  logic                   victim_found;
  logic [WAY_BITS-1:0]    victim_way;
  logic [LINE_BITS-1:0]   victim_line;
  logic [2:0]             stage_plru;
  logic                   go_right;

  logic                   push;
  logic [2:0]             push_kind;
  logic [QP_BITS-1:0]     push_qp;
  logic [CLASS_BITS-1:0]  push_class;
  logic [LINE_BITS-1:0]   push_line;
  logic [CREDIT_BITS-1:0] push_count;
  logic [PSN_BITS-1:0]    push_psn;
  logic                   push_final;
  logic                   push_victim_valid;
  logic [QP_BITS-1:0]     push_victim_qp;
  logic                   done_now;
  logic                   retry_now;
  logic                   event_drop_now;
  logic                   retire_hit_now;
  logic                   retire_retry_now;
  logic                   retire_none_now;
  logic                   retire_wake;
  logic [WAY_BITS-1:0]    invalidate_way;
  logic                   park_now;
  logic                   allocate_now;
  logic                   touch;
  logic [WAY_BITS-1:0]    touch_way;

  logic                   queue_pop;
  logic [QUEUE_DEPTH-1:0] queue_shifted;

  // tag macro
  sram_64x64_1r1w u_tag_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(tag_write_enable),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask)
  );

  // lookup admission
  assign queue_used = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign queue_room = (3'(queue_used) + 3'(stage_valid)) < 3'(QUEUE_DEPTH);

  // A lookup whose tag read met a tag write of its set reads again, and
  // nothing else is granted in that cycle.
  assign recirculate = stage_valid && stage_hazard;

  // The retire takes the event requester's turn and goes ahead of the
  // events. After a retry it sleeps until a fetch entry completes, since
  // only that can change its outcome.
  assign retire_offer = retire_request && !retire_busy && !retire_sleep;

  // arbitration
  always_comb begin
    grant_doorbell = 1'b0;
    grant_scan = 1'b0;
    grant_event = 1'b0;
    grant_handler = 1'b0;
    if (!recirculate && queue_room) begin
      if (handler_request && !(handler_request_fill && victim_write_valid)) begin
        grant_handler = 1'b1;
      end else begin
        case (round_robin)
          2'd1: begin
            if (scan_valid) begin
              grant_scan = 1'b1;
            end else if (event_valid || retire_offer) begin
              grant_event = 1'b1;
            end else if (lookup_valid) begin
              grant_doorbell = 1'b1;
            end
          end
          2'd2: begin
            if (event_valid || retire_offer) begin
              grant_event = 1'b1;
            end else if (lookup_valid) begin
              grant_doorbell = 1'b1;
            end else if (scan_valid) begin
              grant_scan = 1'b1;
            end
          end
          default: begin
            if (lookup_valid) begin
              grant_doorbell = 1'b1;
            end else if (scan_valid) begin
              grant_scan = 1'b1;
            end else if (event_valid || retire_offer) begin
              grant_event = 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign grant_any = grant_doorbell || grant_scan || grant_event || grant_handler;
  assign grant_retire = grant_event && retire_offer;
  assign lookup_ready = grant_doorbell;
  assign scan_ready = grant_scan;
  assign event_ready = grant_event && !retire_offer;
  assign handler_grant = grant_handler;
  assign retire_granted = grant_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= 2'd0;
    end else if (grant_doorbell) begin
      round_robin <= 2'd1;
    end else if (grant_scan) begin
      round_robin <= 2'd2;
    end else if (grant_event) begin
      round_robin <= 2'd0;
    end
  end

  // tag read
  always_comb begin
    read_enable = recirculate || grant_doorbell || grant_scan || grant_event;
    if (recirculate) begin
      read_address = stage_qp[SET_BITS-1:0];
    end else if (grant_doorbell) begin
      read_address = lookup_qp[SET_BITS-1:0];
    end else if (grant_scan) begin
      read_address = scan_qp[SET_BITS-1:0];
    end else if (retire_offer) begin
      read_address = retire_qp[SET_BITS-1:0];
    end else begin
      read_address = event_qp[SET_BITS-1:0];
    end
  end

  // The macro returns the old word when a read and a write of one set share
  // an edge, so such a read is marked and done again.
  assign hazard_now = read_enable && victim_write_valid && (victim_write_set == read_address);

  // tag write
  // The fill's write takes a lookup slot, so no read shares its edge. The
  // victim write waits one cycle in a register, and a fill request is held
  // off in that cycle.
  // The way's field is placed by shifting the whole word. A variable
  // part-select on the left becomes a negative shift in the synthesized
  // netlist, which simulates wrongly.
  always_comb begin
    tag_write_enable = 1'b0;
    tag_write_address = victim_write_set;
    tag_write_data = '0;
    tag_write_mask = '0;
    if (victim_write_valid) begin
      tag_write_enable = 1'b1;
      tag_write_data = 64'(victim_write_qp) << (victim_write_way*TAG_WIDTH);
      tag_write_mask = 64'({TAG_WIDTH{1'b1}}) << (victim_write_way*TAG_WIDTH);
    end else if (grant_handler && handler_request_fill) begin
      tag_write_enable = 1'b1;
      tag_write_address = handler_fill_line[SET_BITS-1:0];
      tag_write_data = 64'(handler_fill_qp) << (handler_fill_line[LINE_BITS-1 -: WAY_BITS]*TAG_WIDTH);
      tag_write_mask = 64'({TAG_WIDTH{1'b1}}) << (handler_fill_line[LINE_BITS-1 -: WAY_BITS]*TAG_WIDTH);
    end
  end

  // stage 1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_hazard <= 1'b0;
    end else if (recirculate) begin
      stage_hazard <= hazard_now;
    end else begin
      stage_valid <= grant_any;
      stage_hazard <= hazard_now;
    end
  end

  // stage 1 fields, used only behind stage_valid
  always_ff @(posedge clk) begin
    if (!recirculate) begin
      if (grant_doorbell) begin
        stage_source <= SOURCE_DOORBELL;
        stage_qp <= lookup_qp;
        stage_class <= lookup_class;
        stage_count <= lookup_count;
      end else if (grant_scan) begin
        stage_source <= SOURCE_SCAN;
        stage_qp <= scan_qp;
      end else if (grant_retire) begin
        stage_source <= SOURCE_RETIRE;
        stage_qp <= retire_qp;
      end else if (grant_event) begin
        stage_source <= SOURCE_EVENT;
        stage_qp <= event_qp;
        stage_kind <= event_kind;
        stage_psn <= event_psn;
      end else if (grant_handler) begin
        stage_source <= handler_request_fill ? SOURCE_FILL : SOURCE_REPLAY;
      end
    end
  end

  // way compare
  assign decide = stage_valid && !stage_hazard;
  assign stage_set = stage_qp[SET_BITS-1:0];
  assign stage_ways_valid = way_valid[stage_set];

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = stage_ways_valid[way] && (read_data[way*TAG_WIDTH +: QP_BITS] == stage_qp);
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = WAY_BITS'(way);
      end
    end
  end

  assign hit = |way_hit;
  assign hit_line = {hit_way, stage_set};
  assign hit_filling = line_filling[hit_line];

  // victim exclusion
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_pinned[way] = line_pinned[{WAY_BITS'(way), stage_set}];
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (queue_valid[slot] && (queue_line[slot] == {WAY_BITS'(way), stage_set})) begin
          way_pinned[way] = 1'b1;
        end
      end
      for (int busy = 0; busy < BUSY_COUNT; busy++) begin
        if (busy_lines_valid[busy] && (busy_lines[busy*LINE_BITS +: LINE_BITS] == {WAY_BITS'(way), stage_set})) begin
          way_pinned[way] = 1'b1;
        end
      end
    end
  end

  // victim choice
  // An empty way is taken first, lowest number first. Otherwise the
  // pseudo-LRU tree is walked, turning away from a half whose ways are all
  // pinned.
  assign way_candidate = ~way_pinned;
  assign way_empty = way_candidate & ~stage_ways_valid;
  assign victim_found = |way_candidate;
  assign stage_plru = plru[stage_set];
  assign go_right = (way_candidate[2] || way_candidate[3]) && (stage_plru[0] || !(way_candidate[0] || way_candidate[1]));

  always_comb begin
    if (way_empty[0]) begin
      victim_way = 2'd0;
    end else if (way_empty[1]) begin
      victim_way = 2'd1;
    end else if (way_empty[2]) begin
      victim_way = 2'd2;
    end else if (way_empty[3]) begin
      victim_way = 2'd3;
    end else if (go_right) begin
      victim_way = (way_candidate[3] && (stage_plru[2] || !way_candidate[2])) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (way_candidate[1] && (stage_plru[1] || !way_candidate[0])) ? 2'd1 : 2'd0;
    end
  end

  assign victim_line = {victim_way, stage_set};

  // outcome
  always_comb begin
    push = 1'b0;
    push_kind = SIDE_CREDIT;
    push_qp = stage_qp;
    push_class = stage_class;
    push_line = hit_line;
    push_count = stage_count;
    push_psn = stage_psn;
    push_final = 1'b1;
    push_victim_valid = 1'b0;
    push_victim_qp = read_data[victim_way*TAG_WIDTH +: QP_BITS];
    done_now = 1'b0;
    retry_now = 1'b0;
    event_drop_now = 1'b0;
    retire_hit_now = 1'b0;
    retire_retry_now = 1'b0;
    retire_none_now = 1'b0;
    park_now = 1'b0;
    allocate_now = 1'b0;
    touch = 1'b0;
    touch_way = hit_way;
    class_write_valid = 1'b0;
    class_write_line = hit_line;
    class_write_class = stage_class;
    if (decide) begin
      case (stage_source)
        SOURCE_DOORBELL: begin
          if (hit && !hit_filling) begin
            push = 1'b1;
            done_now = 1'b1;
            touch = 1'b1;
            class_write_valid = 1'b1;
          end else if (hit || cam_hit) begin
            // parked behind the fill's replays, so the QP keeps its order
            if (cam_hit && !cam_full) begin
              park_now = 1'b1;
              done_now = 1'b1;
              touch = hit;
            end else begin
              retry_now = 1'b1;
            end
          end else if (entry_free && victim_found) begin
            allocate_now = 1'b1;
            done_now = 1'b1;
            push = 1'b1;
            push_kind = SIDE_VICTIM;
            push_line = victim_line;
            push_victim_valid = stage_ways_valid[victim_way];
            touch = 1'b1;
            touch_way = victim_way;
            class_write_valid = 1'b1;
            class_write_line = victim_line;
          end else begin
            retry_now = 1'b1;
          end
        end
        SOURCE_SCAN: begin
          if (hit) begin
            push = 1'b1;
            push_kind = SIDE_INSERT;
            push_class = line_class[hit_line*CLASS_BITS +: CLASS_BITS];
            touch = 1'b1;
          end
        end
        SOURCE_EVENT: begin
          if (hit && (stage_kind != 2'd3)) begin
            push = 1'b1;
            push_kind = SIDE_ACK + 3'(stage_kind);
            touch = 1'b1;
          end else begin
            event_drop_now = 1'b1;
          end
        end
        SOURCE_RETIRE: begin
          if (hit && !hit_filling) begin
            push = 1'b1;
            push_kind = SIDE_RETIRE;
            retire_hit_now = 1'b1;
          end else if (hit || cam_hit) begin
            retire_retry_now = 1'b1;
          end else begin
            retire_none_now = 1'b1;
          end
        end
        SOURCE_FILL: begin
          push = 1'b1;
          push_kind = SIDE_FILL;
          push_qp = handler_op_qp;
          push_line = handler_op_line;
        end
        default: begin
          push = 1'b1;
          push_kind = SIDE_CREDIT;
          push_qp = handler_op_qp;
          push_class = handler_op_class;
          push_line = handler_op_line;
          push_count = handler_op_count;
          push_final = handler_op_final;
          class_write_valid = 1'b1;
          class_write_line = handler_op_line;
          class_write_class = handler_op_class;
        end
      endcase
    end
  end

  // miss handler requests
  assign cam_qp = stage_qp;

  assign park_valid = park_now;
  assign park_entry = cam_entry;
  assign park_class = stage_class;
  assign park_count = stage_count;

  assign allocate_valid = allocate_now;
  assign allocate_qp = stage_qp;
  assign allocate_line = victim_line;
  assign allocate_class = stage_class;
  assign allocate_count = stage_count;
  assign allocate_victim_valid = stage_ways_valid[victim_way];
  assign allocate_victim_qp = read_data[victim_way*TAG_WIDTH +: QP_BITS];

  assign filling_set_valid = allocate_now;
  assign filling_set_line = victim_line;

  // valid bits, pseudo-LRU and victim write
  // A retired line is dropped without a write-back, through the victim's
  // clear of its valid bit.
  assign invalidate_way = retire_hit_now ? hit_way : victim_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      way_valid <= '0;
      plru <= '0;
      victim_write_valid <= 1'b0;
    end else begin
      victim_write_valid <= allocate_now;
      if (allocate_now || retire_hit_now) begin
        way_valid[stage_set][invalidate_way] <= 1'b0;
      end
      if (grant_handler && handler_request_fill) begin
        way_valid[handler_fill_line[SET_BITS-1:0]][handler_fill_line[LINE_BITS-1 -: WAY_BITS]] <= 1'b1;
      end
      if (touch) begin
        plru[stage_set][0] <= !touch_way[1];
        if (touch_way[1]) begin
          plru[stage_set][2] <= !touch_way[0];
        end else begin
          plru[stage_set][1] <= !touch_way[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_now) begin
      victim_write_set <= stage_set;
      victim_write_way <= victim_way;
      victim_write_qp <= stage_qp;
    end
  end

  // outcome pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
      lookup_retry <= 1'b0;
      event_dropped_miss <= 1'b0;
      retire_missed <= 1'b0;
    end else begin
      lookup_done <= done_now;
      lookup_retry <= retry_now;
      event_dropped_miss <= event_drop_now;
      retire_missed <= retire_none_now;
    end
  end

  // retire requester
  // The request stays high until the retire is done, so the requester
  // stays busy from its grant until the request falls.
  assign retire_wake = decide && (stage_source == SOURCE_REPLAY) && handler_op_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_busy <= 1'b0;
      retire_sleep <= 1'b0;
    end else begin
      retire_busy <= retire_request && (grant_retire || (retire_busy && !retire_retry_now));
      retire_sleep <= retire_request && (retire_retry_now || (retire_sleep && !retire_wake));
    end
  end

  // side-op queue
  assign queue_pop = queue_valid[0] && side_ready;
  assign queue_shifted = queue_pop ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_victim_valid <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (push && !queue_shifted[slot] && ((slot == 0) || queue_shifted[slot-1])) begin
          queue_valid[slot] <= 1'b1;
          queue_victim_valid[slot] <= push_victim_valid;
        end else if (queue_pop) begin
          if (slot < QUEUE_DEPTH - 1) begin
            queue_valid[slot] <= queue_valid[slot+1];
            queue_victim_valid[slot] <= queue_victim_valid[slot+1];
          end else begin
            queue_valid[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // slot fields, read only behind queue_valid
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push && !queue_shifted[slot] && ((slot == 0) || queue_shifted[slot-1])) begin
        queue_kind[slot] <= push_kind;
        queue_qp[slot] <= push_qp;
        queue_class[slot] <= push_class;
        queue_line[slot] <= push_line;
        queue_count[slot] <= push_count;
        queue_psn[slot] <= push_psn;
        queue_final[slot] <= push_final;
        queue_victim_qp[slot] <= push_victim_qp;
      end else if (queue_pop && (slot < QUEUE_DEPTH - 1)) begin
        queue_kind[slot] <= queue_kind[slot+1];
        queue_qp[slot] <= queue_qp[slot+1];
        queue_class[slot] <= queue_class[slot+1];
        queue_line[slot] <= queue_line[slot+1];
        queue_count[slot] <= queue_count[slot+1];
        queue_psn[slot] <= queue_psn[slot+1];
        queue_final[slot] <= queue_final[slot+1];
        queue_victim_qp[slot] <= queue_victim_qp[slot+1];
      end
    end
  end

  // side-op stream
  assign side_valid = queue_valid[0];
  assign side_kind = queue_kind[0];
  assign side_qp = queue_qp[0];
  assign side_class = queue_class[0];
  assign side_line = queue_line[0];
  assign side_count = queue_count[0];
  assign side_psn = queue_psn[0];
  assign side_final = queue_final[0];
  assign side_victim_valid = queue_victim_valid[0];
  assign side_victim_qp = queue_victim_qp[0];

  // The fill's hot and static words stay in the miss handler's fill
  // register until the FILL op is taken.
  assign side_hot = fill_hot;
  assign side_static = fill_static;

  // fill match to the window
  assign fill_taken = queue_pop && (queue_kind[0] == SIDE_FILL);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_match_valid <= 1'b0;
    end else begin
      fill_match_valid <= fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    fill_match_qp <= queue_qp[0];
  end

endmodule
