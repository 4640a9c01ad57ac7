module txsched
  import txsched_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_fabric,
  input  logic                       rst_core_n,
  input  logic                       rst_fabric_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  input  logic                       doorbell_valid,
  input  logic [DOORBELL_BITS-1:0]   doorbell_data,
  output logic                       doorbell_ready,

  output logic                       fetch_valid,
  output logic [FETCH_BITS-1:0]      fetch_data,
  input  logic                       fetch_ready,

  input  logic                       fill_valid,
  input  logic [FILL_BITS-1:0]       fill_data,
  output logic                       fill_ready,

  input  logic                       ack_valid,
  input  logic [EVENT_BITS-1:0]      ack_data,
  output logic                       ack_ready,

  output logic                       descriptor_valid,
  output logic [DESCRIPTOR_BITS-1:0] descriptor_data,
  input  logic                       descriptor_ready,

  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hresp
);

  localparam int EIDX = $clog2(WINDOW_ENTRIES);
  localparam int BUSY_COUNT = 6;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic rst_core;
  logic rst_fabric;

  reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reset_sync_fabric (
    .clk         (clk_fabric),
    .reset_in_n  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  assign rst_core = ~core_reset_n;
  assign rst_fabric = ~fabric_reset_n;

  // scan chains are stitched after placement
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // configuration and status
  logic                  core_up;
  logic                  start;
  logic                  intake_up;
  logic                  pause;
  logic                  retire_request;
  logic [QP_BITS-1:0]    retire_qp;
  logic                  retire_done;
  logic                  retire_granted;
  logic                  retire_missed;
  logic                  retire_applied;
  logic                  retire_ended;
  logic                  retire_write_back_pending;
  logic [CREDIT_BITS-1:0] inflight_limit;
  logic [CLASSES*CREDIT_BITS-1:0] quantum;
  logic                  doorbell_dropped;
  logic                  event_dropped;
  logic                  fill_unmatched;
  logic                  fetch_sent;
  logic                  write_back_sent;
  logic                  descriptor_sent;

  // register access
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        bridge_hreadyout;

  // doorbell lookup
  logic                   lookup_valid;
  logic                   lookup_ready;
  logic [QP_BITS-1:0]     lookup_qp;
  logic [CLASS_BITS-1:0]  lookup_class;
  logic [CREDIT_BITS-1:0] lookup_count;
  logic                   lookup_done;
  logic                   lookup_retry;
  logic                   doorbell_bad;
  logic                   doorbell_retired;
  logic                   intake_ready;

  // scanner lookup
  logic               scan_valid;
  logic               scan_ready;
  logic [QP_BITS-1:0] scan_qp;

  // event lookup
  logic                event_valid;
  logic                event_ready;
  logic [QP_BITS-1:0]  event_qp;
  logic [1:0]          event_kind;
  logic [PSN_BITS-1:0] event_psn;
  logic                event_dropped_miss;
  logic                event_taken;
  logic [4:0]          resend_free;
  logic                pipe_event_dropped;
  logic                event_queue_ready;

  // side ops
  logic                   side_valid;
  logic                   side_ready;
  logic [2:0]             side_kind;
  logic [QP_BITS-1:0]     side_qp;
  logic [CLASS_BITS-1:0]  side_class;
  logic [LINE_BITS-1:0]   side_line;
  logic [CREDIT_BITS-1:0] side_count;
  logic [PSN_BITS-1:0]    side_psn;
  logic                   side_final;
  logic [HOT_BITS-1:0]    side_hot;
  logic [STATIC_BITS-1:0] side_static;
  logic                   side_victim_valid;
  logic [QP_BITS-1:0]     side_victim_qp;

  // window ports
  logic                   op_valid;
  logic [QP_BITS-1:0]     op_qp;
  logic [CLASS_BITS-1:0]  op_class;
  logic [LINE_BITS-1:0]   op_line;
  logic                   op_resident;
  logic [CREDIT_BITS-1:0] op_count;
  logic [CREDIT_BITS-1:0] op_credits;
  logic [CREDIT_BITS-1:0] op_room;
  logic                   op_may_insert;
  logic                   op_final;
  logic                   fill_match_valid;
  logic [QP_BITS-1:0]     fill_match_qp;
  logic                   rewind_valid;
  logic [QP_BITS-1:0]     rewind_qp;
  logic                   pick_enable;
  logic [1:0]             bank_avoid;
  logic [1:0]             bank_block;
  logic                   issue_valid;
  logic [QP_BITS-1:0]     issue_qp;
  logic [CLASS_BITS-1:0]  issue_class;
  logic [LINE_BITS-1:0]   issue_line;
  logic                   issue_last;
  logic                   reject_valid;
  logic [QP_BITS-1:0]     reject_qp;
  logic                   reject_set_bitmap;
  logic                   insert_valid;
  logic [LINE_BITS-1:0]   insert_line;
  logic                   leave_valid;
  logic [LINE_BITS-1:0]   leave_line;
  logic [EIDX:0]          free_entries;

  // bitmap
  logic                 bitmap_empty;
  logic                 set_room;
  logic                 side_set_valid;
  logic [QP_BITS-1:0]   side_set_qp;
  logic                 issue_set_valid;
  logic [QP_BITS-1:0]   issue_set_qp;
  logic [1:0]           set_valid;
  logic [2*QP_BITS-1:0] set_qp;

  // line state
  logic [LINES-1:0]            line_pinned;
  logic [LINES-1:0]            line_filling;
  logic [LINES-1:0]            line_windowed;
  logic [LINES*CLASS_BITS-1:0] line_class;
  logic                        class_write_valid;
  logic [LINE_BITS-1:0]        class_write_line;
  logic [CLASS_BITS-1:0]       class_write_class;
  logic                        filling_set_valid;
  logic [LINE_BITS-1:0]        filling_set_line;
  logic                        filling_clear_valid;
  logic [LINE_BITS-1:0]        filling_clear_line;
  logic [1:0]                  flags_valid;
  logic [2*LINE_BITS-1:0]      flags_line;
  logic [1:0]                  flags_credits_nonzero;
  logic [1:0]                  flags_inflight_nonzero;
  logic [BUSY_COUNT-1:0]       busy_lines_valid;
  logic [BUSY_COUNT*LINE_BITS-1:0] busy_lines;

  // miss handling
  logic                   write_back_valid;
  logic [QP_BITS-1:0]     write_back_qp;
  logic [PSN_BITS-1:0]    write_back_psn;
  logic [QP_BITS-1:0]     cam_qp;
  logic                   cam_hit;
  logic [3:0]             cam_entry;
  logic                   cam_full;
  logic                   entry_free;
  logic                   park_valid;
  logic [3:0]             park_entry;
  logic [CLASS_BITS-1:0]  park_class;
  logic [CREDIT_BITS-1:0] park_count;
  logic                   allocate_valid;
  logic [QP_BITS-1:0]     allocate_qp;
  logic [LINE_BITS-1:0]   allocate_line;
  logic [CLASS_BITS-1:0]  allocate_class;
  logic [CREDIT_BITS-1:0] allocate_count;
  logic                   allocate_victim_valid;
  logic [QP_BITS-1:0]     allocate_victim_qp;
  logic                   handler_request;
  logic                   handler_request_fill;
  logic [QP_BITS-1:0]     handler_fill_qp;
  logic [LINE_BITS-1:0]   handler_fill_line;
  logic                   handler_grant;
  logic [QP_BITS-1:0]     handler_op_qp;
  logic [CLASS_BITS-1:0]  handler_op_class;
  logic [LINE_BITS-1:0]   handler_op_line;
  logic [CREDIT_BITS-1:0] handler_op_count;
  logic                   handler_op_final;
  logic [HOT_BITS-1:0]    fill_hot;
  logic [STATIC_BITS-1:0] fill_static;
  logic                   fill_taken;
  logic                   handler_fill_ready;

  // descriptors
  logic                       descriptor_push;
  logic [DESCRIPTOR_BITS-1:0] descriptor_push_data;
  logic [2:0]                 descriptor_free;

  // ready outputs fall with the synchronized reset
  // HREADYOUT is held low too, so an AHB address phase waits out the
  // fabric reset instead of completing against a bridge in reset.
  assign doorbell_ready = intake_ready & core_reset_n;
  assign fill_ready = handler_fill_ready & core_reset_n;
  assign ack_ready = event_queue_ready & core_reset_n;
  assign ahb_hreadyout = bridge_hreadyout & fabric_reset_n;

  // Doorbells and events wait for the start bit after a core reset, so that
  // fills owed from before the reset drain unmatched.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      intake_up <= 1'b0;
    end else begin
      intake_up <= core_up & start;
    end
  end

  doorbell_intake u_doorbell_intake (
    .clk            (clk_core),
    .rst            (rst_core),
    .core_up        (intake_up),
    .doorbell_valid (doorbell_valid),
    .doorbell_data  (doorbell_data),
    .doorbell_ready (intake_ready),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_qp      (lookup_qp),
    .lookup_class   (lookup_class),
    .lookup_count   (lookup_count),
    .lookup_done    (lookup_done),
    .lookup_retry   (lookup_retry),
    .retire_granted (retire_granted),
    .retire_qp      (retire_qp),
    .doorbell_bad   (doorbell_bad),
    .doorbell_retired (doorbell_retired)
  );

  // the window's reject and a side op's own set never fall in one cycle
  assign set_valid[0] = side_set_valid | (reject_valid & reject_set_bitmap);
  assign set_qp[QP_BITS-1:0] = side_set_valid ? side_set_qp : reject_qp;
  assign set_valid[1] = issue_set_valid;
  assign set_qp[2*QP_BITS-1:QP_BITS] = issue_set_qp;

  ready_bitmap u_ready_bitmap (
    .clk          (clk_core),
    .rst          (rst_core),
    .set_valid    (set_valid),
    .set_qp       (set_qp),
    .set_room     (set_room),
    .free_entries (free_entries),
    .scan_valid   (scan_valid),
    .scan_ready   (scan_ready),
    .scan_qp      (scan_qp),
    .bitmap_empty (bitmap_empty),
    .core_up      (core_up)
  );

  context_tags #(
    .BUSY_COUNT (BUSY_COUNT)
  ) u_context_tags (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_qp             (lookup_qp),
    .lookup_class          (lookup_class),
    .lookup_count          (lookup_count),
    .lookup_done           (lookup_done),
    .lookup_retry          (lookup_retry),
    .scan_valid            (scan_valid),
    .scan_ready            (scan_ready),
    .scan_qp               (scan_qp),
    .event_valid           (event_valid),
    .event_ready           (event_ready),
    .event_qp              (event_qp),
    .event_kind            (event_kind),
    .event_psn             (event_psn),
    .event_dropped_miss    (event_dropped_miss),
    .retire_request        (retire_request),
    .retire_qp             (retire_qp),
    .retire_granted        (retire_granted),
    .retire_missed         (retire_missed),
    .side_valid            (side_valid),
    .side_ready            (side_ready),
    .side_kind             (side_kind),
    .side_qp               (side_qp),
    .side_class            (side_class),
    .side_line             (side_line),
    .side_count            (side_count),
    .side_psn              (side_psn),
    .side_final            (side_final),
    .side_hot              (side_hot),
    .side_static           (side_static),
    .side_victim_valid     (side_victim_valid),
    .side_victim_qp        (side_victim_qp),
    .fill_match_valid      (fill_match_valid),
    .fill_match_qp         (fill_match_qp),
    .busy_lines_valid      (busy_lines_valid),
    .busy_lines            (busy_lines),
    .line_pinned           (line_pinned),
    .line_filling          (line_filling),
    .line_class            (line_class),
    .class_write_valid     (class_write_valid),
    .class_write_line      (class_write_line),
    .class_write_class     (class_write_class),
    .filling_set_valid     (filling_set_valid),
    .filling_set_line      (filling_set_line),
    .cam_qp                (cam_qp),
    .cam_hit               (cam_hit),
    .cam_entry             (cam_entry),
    .cam_full              (cam_full),
    .entry_free            (entry_free),
    .park_valid            (park_valid),
    .park_entry            (park_entry),
    .park_class            (park_class),
    .park_count            (park_count),
    .allocate_valid        (allocate_valid),
    .allocate_qp           (allocate_qp),
    .allocate_line         (allocate_line),
    .allocate_class        (allocate_class),
    .allocate_count        (allocate_count),
    .allocate_victim_valid (allocate_victim_valid),
    .allocate_victim_qp    (allocate_victim_qp),
    .handler_request       (handler_request),
    .handler_request_fill  (handler_request_fill),
    .handler_fill_qp       (handler_fill_qp),
    .handler_fill_line     (handler_fill_line),
    .handler_grant         (handler_grant),
    .handler_op_qp         (handler_op_qp),
    .handler_op_class      (handler_op_class),
    .handler_op_line       (handler_op_line),
    .handler_op_count      (handler_op_count),
    .handler_op_final      (handler_op_final),
    .fill_hot              (fill_hot),
    .fill_static           (fill_static),
    .fill_taken            (fill_taken)
  );

  line_state u_line_state (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .filling_set_valid      (filling_set_valid),
    .filling_set_line       (filling_set_line),
    .filling_clear_valid    (filling_clear_valid),
    .filling_clear_line     (filling_clear_line),
    .insert_valid           (insert_valid),
    .insert_line            (insert_line),
    .leave_valid            (leave_valid),
    .leave_line             (leave_line),
    .issue_valid            (issue_valid),
    .issue_last             (issue_last),
    .issue_line             (issue_line),
    .flags_valid            (flags_valid),
    .flags_line             (flags_line),
    .flags_credits_nonzero  (flags_credits_nonzero),
    .flags_inflight_nonzero (flags_inflight_nonzero),
    .class_write_valid      (class_write_valid),
    .class_write_line       (class_write_line),
    .class_write_class      (class_write_class),
    .line_pinned            (line_pinned),
    .line_filling           (line_filling),
    .line_windowed          (line_windowed),
    .line_class             (line_class)
  );

  sched_window u_sched_window (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .quantum           (quantum),
    .op_valid          (op_valid),
    .op_qp             (op_qp),
    .op_class          (op_class),
    .op_line           (op_line),
    .op_resident       (op_resident),
    .op_count          (op_count),
    .op_credits        (op_credits),
    .op_room           (op_room),
    .op_may_insert     (op_may_insert),
    .op_final          (op_final),
    .fill_valid        (fill_match_valid),
    .fill_qp           (fill_match_qp),
    .rewind_valid      (rewind_valid),
    .rewind_qp         (rewind_qp),
    .pick_enable       (pick_enable),
    .bank_avoid        (bank_avoid),
    .bank_block        (bank_block),
    .issue_valid       (issue_valid),
    .issue_qp          (issue_qp),
    .issue_class       (issue_class),
    .issue_line        (issue_line),
    .issue_last        (issue_last),
    .reject_valid      (reject_valid),
    .reject_qp         (reject_qp),
    .reject_set_bitmap (reject_set_bitmap),
    .insert_valid      (insert_valid),
    .insert_line       (insert_line),
    .leave_valid       (leave_valid),
    .leave_line        (leave_line),
    .free_entries      (free_entries)
  );

  context_pipe u_context_pipe (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .inflight_limit         (inflight_limit),
    .pause                  (pause),
    .issue_valid            (issue_valid),
    .issue_qp               (issue_qp),
    .issue_class            (issue_class),
    .issue_line             (issue_line),
    .issue_last             (issue_last),
    .pick_enable            (pick_enable),
    .bank_avoid             (bank_avoid),
    .bank_block             (bank_block),
    .side_valid             (side_valid),
    .side_ready             (side_ready),
    .side_kind              (side_kind),
    .side_qp                (side_qp),
    .side_class             (side_class),
    .side_line              (side_line),
    .side_count             (side_count),
    .side_psn               (side_psn),
    .side_final             (side_final),
    .side_hot               (side_hot),
    .side_static            (side_static),
    .side_victim_valid      (side_victim_valid),
    .side_victim_qp         (side_victim_qp),
    .op_valid               (op_valid),
    .op_qp                  (op_qp),
    .op_class               (op_class),
    .op_line                (op_line),
    .op_resident            (op_resident),
    .op_count               (op_count),
    .op_credits             (op_credits),
    .op_room                (op_room),
    .op_may_insert          (op_may_insert),
    .op_final               (op_final),
    .rewind_valid           (rewind_valid),
    .rewind_qp              (rewind_qp),
    .retire_applied         (retire_applied),
    .bitmap_empty           (bitmap_empty),
    .set_room               (set_room),
    .side_set_valid         (side_set_valid),
    .side_set_qp            (side_set_qp),
    .issue_set_valid        (issue_set_valid),
    .issue_set_qp           (issue_set_qp),
    .line_windowed          (line_windowed),
    .write_back_valid       (write_back_valid),
    .write_back_qp          (write_back_qp),
    .write_back_psn         (write_back_psn),
    .flags_valid            (flags_valid),
    .flags_line             (flags_line),
    .flags_credits_nonzero  (flags_credits_nonzero),
    .flags_inflight_nonzero (flags_inflight_nonzero),
    .busy_lines_valid       (busy_lines_valid),
    .busy_lines             (busy_lines),
    .event_taken            (event_taken),
    .resend_free            (resend_free),
    .descriptor_free        (descriptor_free),
    .descriptor_push        (descriptor_push),
    .descriptor_push_data   (descriptor_push_data),
    .doorbell_zero_dropped  (doorbell_bad),
    .doorbell_retired       (doorbell_retired),
    .doorbell_dropped       (doorbell_dropped),
    .event_dropped          (pipe_event_dropped)
  );

  descriptor_out u_descriptor_out (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .push_valid       (descriptor_push),
    .push_data        (descriptor_push_data),
    .credits_free     (descriptor_free),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ready (descriptor_ready)
  );

  miss_handler u_miss_handler (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .core_up               (core_up),
    .fetch_valid           (fetch_valid),
    .fetch_data            (fetch_data),
    .fetch_ready           (fetch_ready),
    .fill_valid            (fill_valid),
    .fill_data             (fill_data),
    .fill_ready            (handler_fill_ready),
    .write_back_valid      (write_back_valid),
    .write_back_qp         (write_back_qp),
    .write_back_psn        (write_back_psn),
    .retire_qp             (retire_qp),
    .retire_write_back_pending (retire_write_back_pending),
    .cam_qp                (cam_qp),
    .cam_hit               (cam_hit),
    .cam_entry             (cam_entry),
    .cam_full              (cam_full),
    .entry_free            (entry_free),
    .park_valid            (park_valid),
    .park_entry            (park_entry),
    .park_class            (park_class),
    .park_count            (park_count),
    .allocate_valid        (allocate_valid),
    .allocate_qp           (allocate_qp),
    .allocate_line         (allocate_line),
    .allocate_class        (allocate_class),
    .allocate_count        (allocate_count),
    .allocate_victim_valid (allocate_victim_valid),
    .allocate_victim_qp    (allocate_victim_qp),
    .handler_request       (handler_request),
    .handler_request_fill  (handler_request_fill),
    .handler_fill_qp       (handler_fill_qp),
    .handler_fill_line     (handler_fill_line),
    .handler_grant         (handler_grant),
    .handler_op_qp         (handler_op_qp),
    .handler_op_class      (handler_op_class),
    .handler_op_line       (handler_op_line),
    .handler_op_count      (handler_op_count),
    .handler_op_final      (handler_op_final),
    .fill_hot              (fill_hot),
    .fill_static           (fill_static),
    .fill_taken            (fill_taken),
    .filling_clear_valid   (filling_clear_valid),
    .filling_clear_line    (filling_clear_line),
    .fill_unmatched        (fill_unmatched),
    .fetch_sent            (fetch_sent),
    .write_back_sent       (write_back_sent)
  );

  go_back_n u_go_back_n (
    .clk                (clk_core),
    .rst                (rst_core),
    .core_up            (intake_up),
    .ack_valid          (ack_valid),
    .ack_data           (ack_data),
    .ack_ready          (event_queue_ready),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_qp           (event_qp),
    .event_kind         (event_kind),
    .event_psn          (event_psn),
    .event_taken        (event_taken),
    .event_miss         (event_dropped_miss),
    .resend_free        (resend_free),
    .pipe_event_dropped (pipe_event_dropped),
    .event_dropped      (event_dropped)
  );

  // A retire ends in the pipe, or at the lookup when the QP is not cached,
  // and is held there while a write-back of the QP has still to move.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      retire_ended <= 1'b0;
    end else begin
      retire_ended <= retire_request & ~retire_done & (retire_ended | retire_applied | retire_missed);
    end
  end

  assign retire_done = (retire_applied | retire_missed | retire_ended) & ~retire_write_back_pending;

  // The handshake is registered before the counter, because
  // descriptor_ready arrives late and the 32-bit increment follows it.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      descriptor_sent <= 1'b0;
    end else begin
      descriptor_sent <= descriptor_valid & descriptor_ready;
    end
  end

  ahb_regs u_ahb_regs (
    .clk              (clk_core),
    .rst              (rst_core),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .pause            (pause),
    .start            (start),
    .retire_request   (retire_request),
    .retire_qp        (retire_qp),
    .retire_done      (retire_done),
    .inflight_limit   (inflight_limit),
    .quantum          (quantum),
    .core_ready       (core_up),
    .doorbell_dropped (doorbell_dropped),
    .fill_unmatched   (fill_unmatched),
    .event_dropped    (event_dropped),
    .descriptor_sent  (descriptor_sent),
    .fetch_sent       (fetch_sent),
    .write_back_sent  (write_back_sent)
  );

  register_bridge u_register_bridge (
    .clk_fabric     (clk_fabric),
    .rst_fabric     (rst_fabric),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (bridge_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .core_ready     (core_up),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

endmodule
