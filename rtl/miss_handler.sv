module miss_handler
  import txsched_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_up,

  output logic                      fetch_valid,
  output logic [FETCH_BITS-1:0]     fetch_data,
  input  logic                      fetch_ready,

  input  logic                      fill_valid,
  input  logic [FILL_BITS-1:0]      fill_data,
  output logic                      fill_ready,

  input  logic                      write_back_valid,
  input  logic [QP_BITS-1:0]        write_back_qp,
  input  logic [PSN_BITS-1:0]       write_back_psn,

  input  logic [QP_BITS-1:0]        retire_qp,
  output logic                      retire_write_back_pending,

  input  logic [QP_BITS-1:0]        cam_qp,
  output logic                      cam_hit,
  output logic [3:0]                cam_entry,
  output logic                      cam_full,
  output logic                      entry_free,

  input  logic                      park_valid,
  input  logic [3:0]                park_entry,
  input  logic [CLASS_BITS-1:0]     park_class,
  input  logic [CREDIT_BITS-1:0]    park_count,

  input  logic                      allocate_valid,
  input  logic [QP_BITS-1:0]        allocate_qp,
  input  logic [LINE_BITS-1:0]      allocate_line,
  input  logic [CLASS_BITS-1:0]     allocate_class,
  input  logic [CREDIT_BITS-1:0]    allocate_count,
  input  logic                      allocate_victim_valid,
  input  logic [QP_BITS-1:0]        allocate_victim_qp,

  output logic                      handler_request,
  output logic                      handler_request_fill,
  output logic [QP_BITS-1:0]        handler_fill_qp,
  output logic [LINE_BITS-1:0]      handler_fill_line,
  input  logic                      handler_grant,
  output logic [QP_BITS-1:0]        handler_op_qp,
  output logic [CLASS_BITS-1:0]     handler_op_class,
  output logic [LINE_BITS-1:0]      handler_op_line,
  output logic [CREDIT_BITS-1:0]    handler_op_count,
  output logic                      handler_op_final,
  output logic [HOT_BITS-1:0]       fill_hot,
  output logic [STATIC_BITS-1:0]    fill_static,
  input  logic                      fill_taken,

  output logic                      filling_clear_valid,
  output logic [LINE_BITS-1:0]      filling_clear_line,

  output logic                      fill_unmatched,
  output logic                      fetch_sent,
  output logic                      write_back_sent
);

  localparam int ENTRY_BITS = $clog2(FETCH_ENTRIES);
  localparam int SLOT_BITS = $clog2(PARKED_SLOTS);

  // fetch entries
  logic [FETCH_ENTRIES-1:0]                  entry_valid;
  logic [FETCH_ENTRIES-1:0][QP_BITS-1:0]     entry_qp;
  logic [FETCH_ENTRIES-1:0][LINE_BITS-1:0]   entry_line;
  logic [FETCH_ENTRIES-1:0]                  entry_fetched;
  logic [FETCH_ENTRIES-1:0]                  entry_filled;
  logic [FETCH_ENTRIES-1:0]                  entry_write_back;
  logic [FETCH_ENTRIES-1:0]                  entry_write_back_ready;
  logic [FETCH_ENTRIES-1:0]                  entry_write_back_sent;
  logic [FETCH_ENTRIES-1:0][QP_BITS-1:0]     entry_victim_qp;
  logic [FETCH_ENTRIES-1:0][PSN_BITS-1:0]    entry_victim_psn;
  logic [FETCH_ENTRIES-1:0][SLOT_BITS-1:0]   entry_head;
  logic [FETCH_ENTRIES-1:0][SLOT_BITS-1:0]   entry_tail;
  logic [FETCH_ENTRIES-1:0][SLOT_BITS:0]     entry_count;

  logic [ENTRY_BITS-1:0] free_index;
  logic [FETCH_ENTRIES-1:0] cam_match;

  // request order
  logic [FETCH_ENTRIES-1:0][ENTRY_BITS-1:0] order_entry;
  logic [ENTRY_BITS-1:0]                    order_read;
  logic [ENTRY_BITS-1:0]                    order_write;
  logic [ENTRY_BITS:0]                      order_used;
  logic [ENTRY_BITS-1:0]                    order_head;
  logic                                     order_pop;

  // fetch output register
  logic                  request_valid;
  logic [FETCH_BITS-1:0] request_data;
  logic                  request_is_write_back;
  logic                  request_load;
  logic                  retire_write_back_now;

  // parked macro
  logic                            park_write_valid;
  logic [ENTRY_BITS+SLOT_BITS-1:0] park_write_address;
  logic [31:0]                     park_write_data;
  logic                            ram_enable;
  logic [ENTRY_BITS+SLOT_BITS-1:0] ram_address;
  logic [31:0]                     ram_read_data;

  // fill register
  logic                  fill_full;
  logic                  fill_checked;
  logic                  fill_granted;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [FILL_BITS-1:0]  fill_word;
  logic                  fill_ready_q;
  logic                  fill_take;
  logic                  fill_full_next;
  logic [FETCH_ENTRIES-1:0] fill_match;
  logic                  fill_match_any;
  logic [ENTRY_BITS-1:0] fill_match_index;

  // replay
  logic                  replay_active;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic                  request_fill;
  logic                  request_replay;
  logic                  grant_replay;
  logic                  stage_fill;
  logic                  stage_replay;
  logic                  replay_last;

  // lookup match
  always_comb begin
    cam_entry = '0;
    for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
      cam_match[entry] = entry_valid[entry] && (entry_qp[entry] == cam_qp);
    end
    for (int entry = FETCH_ENTRIES - 1; entry >= 0; entry--) begin
      if (cam_match[entry]) begin
        cam_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign cam_hit = |cam_match;
  assign cam_full = entry_count[cam_entry] == (SLOT_BITS+1)'(PARKED_SLOTS);

  // free entry
  always_comb begin
    free_index = '0;
    for (int entry = FETCH_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = ENTRY_BITS'(entry);
      end
    end
  end

  assign entry_free = !(&entry_valid);

  // fill match
  always_comb begin
    fill_match_index = '0;
    for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
      fill_match[entry] = entry_valid[entry] && entry_fetched[entry] && !entry_filled[entry] && (entry_qp[entry] == fill_word[QP_BITS-1:0]);
    end
    for (int entry = FETCH_ENTRIES - 1; entry >= 0; entry--) begin
      if (fill_match[entry]) begin
        fill_match_index = ENTRY_BITS'(entry);
      end
    end
  end

  assign fill_match_any = |fill_match;

  // handler requests
  // Replays of one entry run at a time, and a replay read waits while a
  // parked doorbell is being written, because the macro has one port.
  assign request_fill = fill_full && fill_checked && !fill_granted && !replay_active;
  assign request_replay = replay_active && (entry_count[replay_entry] != '0) && !park_write_valid;
  assign handler_request = request_fill || request_replay;
  assign handler_request_fill = request_fill;
  assign handler_fill_qp = fill_word[QP_BITS-1:0];
  assign handler_fill_line = entry_line[fill_entry];
  assign grant_replay = handler_grant && !request_fill;

  // handler op in stage 1
  assign replay_last = stage_replay && (entry_count[replay_entry] == '0);
  assign handler_op_qp = entry_qp[replay_entry];
  assign handler_op_line = entry_line[replay_entry];
  assign handler_op_class = ram_read_data[CREDIT_BITS +: CLASS_BITS];
  assign handler_op_count = ram_read_data[CREDIT_BITS-1:0];
  assign handler_op_final = replay_last;

  assign filling_clear_valid = replay_last;
  assign filling_clear_line = entry_line[replay_entry];

  assign fill_hot = fill_word[FILL_BITS-1 -: HOT_BITS];
  assign fill_static = fill_word[STATIC_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_entry <= '0;
      stage_fill <= 1'b0;
      stage_replay <= 1'b0;
    end else begin
      stage_fill <= handler_grant && request_fill;
      stage_replay <= grant_replay;
      if (handler_grant && request_fill) begin
        replay_active <= 1'b1;
        replay_entry <= fill_entry;
      end else if (replay_last) begin
        replay_active <= 1'b0;
      end
    end
  end

  // fetch entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_fetched <= '0;
      entry_filled <= '0;
      entry_write_back <= '0;
      entry_write_back_ready <= '0;
      entry_write_back_sent <= '0;
      entry_head <= '0;
      entry_tail <= '0;
      entry_count <= '0;
    end else begin
      for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
        if (allocate_valid && (free_index == ENTRY_BITS'(entry))) begin
          entry_valid[entry] <= 1'b1;
          entry_fetched[entry] <= 1'b0;
          entry_filled[entry] <= 1'b0;
          entry_write_back[entry] <= allocate_victim_valid;
          entry_write_back_ready[entry] <= 1'b0;
          entry_write_back_sent[entry] <= 1'b0;
          entry_head[entry] <= '0;
          entry_tail[entry] <= SLOT_BITS'(1);
          entry_count[entry] <= (SLOT_BITS+1)'(1);
        end else begin
          if (replay_last && (replay_entry == ENTRY_BITS'(entry))) begin
            entry_valid[entry] <= 1'b0;
          end

          if (stage_fill && (replay_entry == ENTRY_BITS'(entry))) begin
            entry_filled[entry] <= 1'b1;
          end

          // parked count
          if (park_valid && (park_entry == ENTRY_BITS'(entry))) begin
            entry_tail[entry] <= entry_tail[entry] + SLOT_BITS'(1);
          end
          if (grant_replay && (replay_entry == ENTRY_BITS'(entry))) begin
            entry_head[entry] <= entry_head[entry] + SLOT_BITS'(1);
          end
          entry_count[entry] <= entry_count[entry] + (SLOT_BITS+1)'(park_valid && (park_entry == ENTRY_BITS'(entry))) - (SLOT_BITS+1)'(grant_replay && (replay_entry == ENTRY_BITS'(entry)));

          // write-back psn from the bank pipe
          if (write_back_valid && entry_valid[entry] && entry_write_back[entry] && !entry_write_back_ready[entry] && (entry_victim_qp[entry] == write_back_qp)) begin
            entry_write_back_ready[entry] <= 1'b1;
          end

          if (request_load && (order_head == ENTRY_BITS'(entry))) begin
            if (request_is_write_back) begin
              entry_write_back_sent[entry] <= 1'b1;
            end else begin
              entry_fetched[entry] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // entry fields, read only behind entry_valid
  // The victim psn is read only once entry_write_back_ready is set.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
      if (allocate_valid && (free_index == ENTRY_BITS'(entry))) begin
        entry_qp[entry] <= allocate_qp;
        entry_line[entry] <= allocate_line;
        entry_victim_qp[entry] <= allocate_victim_qp;
      end else if (write_back_valid && entry_valid[entry] && entry_write_back[entry] && !entry_write_back_ready[entry] && (entry_victim_qp[entry] == write_back_qp)) begin
        entry_victim_psn[entry] <= write_back_psn;
      end
    end
  end

  // parked macro
  always_ff @(posedge clk) begin
    if (rst) begin
      park_write_valid <= 1'b0;
    end else begin
      park_write_valid <= park_valid || allocate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      park_write_address <= {free_index, SLOT_BITS'(0)};
      park_write_data <= 32'({allocate_class, allocate_count});
    end else begin
      park_write_address <= {park_entry, entry_tail[park_entry]};
      park_write_data <= 32'({park_class, park_count});
    end
  end

  assign ram_enable = park_write_valid || grant_replay;
  assign ram_address = park_write_valid ? park_write_address : {replay_entry, entry_head[replay_entry]};

  sram_256x32_1rw u_parked_ram (
    .clk(clk),
    .enable(ram_enable),
    .write_enable(park_write_valid),
    .address(ram_address),
    .write_data(park_write_data),
    .read_data(ram_read_data)
  );

  // request order
  // Entries queue in allocation order, and each sends its write-back (if
  // any) and then its fetch, so a refetch never passes the write-back of
  // the same QP on the link.
  assign order_head = order_entry[order_read];

  always_comb begin
    request_is_write_back = entry_write_back[order_head] && !entry_write_back_sent[order_head];
    request_data = '0;
    if (request_is_write_back) begin
      request_data[QP_BITS-1:0] = entry_victim_qp[order_head];
      request_data[13:12] = FETCH_OP_WRITE_BACK;
      request_data[16 +: PSN_BITS] = entry_victim_psn[order_head];
    end else begin
      request_data[QP_BITS-1:0] = entry_qp[order_head];
      request_data[13:12] = FETCH_OP_FETCH;
    end
    request_load = (order_used != '0) && (!request_is_write_back || entry_write_back_ready[order_head]) && (!request_valid || fetch_ready);
  end

  assign order_pop = request_load && !request_is_write_back;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read <= '0;
      order_write <= '0;
      order_used <= '0;
    end else begin
      if (allocate_valid) begin
        order_write <= order_write + ENTRY_BITS'(1);
      end
      if (order_pop) begin
        order_read <= order_read + ENTRY_BITS'(1);
      end
      order_used <= order_used + (ENTRY_BITS+1)'(allocate_valid) - (ENTRY_BITS+1)'(order_pop);
    end
  end

  // order slots, read only while order_used is nonzero
  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      order_entry[order_write] <= free_index;
    end
  end

  // fetch link
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      fetch_data <= '0;
      fetch_sent <= 1'b0;
      write_back_sent <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= 1'b1;
        fetch_data <= request_data;
      end else if (fetch_ready) begin
        request_valid <= 1'b0;
      end
      fetch_sent <= request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_FETCH);
      write_back_sent <= request_valid && fetch_ready && (fetch_data[13:12] == FETCH_OP_WRITE_BACK);
    end
  end

  assign fetch_valid = request_valid;

  // write-back of the retired QP still to move
  // A retire of a QP whose line was just evicted finds nothing to change,
  // but it must not end before that write-back has moved, or the write-back
  // could overwrite the host's new image.
  always_comb begin
    retire_write_back_now = request_valid && (fetch_data[13:12] == FETCH_OP_WRITE_BACK) && (fetch_data[QP_BITS-1:0] == retire_qp);
    for (int entry = 0; entry < FETCH_ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_write_back[entry] && !entry_write_back_sent[entry] && (entry_victim_qp[entry] == retire_qp)) begin
        retire_write_back_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_write_back_pending <= 1'b0;
    end else begin
      retire_write_back_pending <= retire_write_back_now;
    end
  end

  // fill register
  assign fill_ready = fill_ready_q && core_up;
  assign fill_take = fill_valid && fill_ready;

  always_comb begin
    fill_full_next = fill_full;
    if (fill_take) begin
      fill_full_next = 1'b1;
    end else if (fill_taken) begin
      fill_full_next = 1'b0;
    end else if (fill_full && !fill_checked && !fill_match_any) begin
      fill_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_full <= 1'b0;
      fill_checked <= 1'b0;
      fill_granted <= 1'b0;
      fill_entry <= '0;
      fill_ready_q <= 1'b0;
      fill_unmatched <= 1'b0;
    end else begin
      fill_full <= fill_full_next;
      fill_ready_q <= !fill_full_next;
      fill_unmatched <= fill_full && !fill_checked && !fill_match_any;
      if (fill_take) begin
        fill_checked <= 1'b0;
        fill_granted <= 1'b0;
      end else if (fill_full && !fill_checked) begin
        fill_checked <= 1'b1;
        fill_entry <= fill_match_index;
      end
      if (handler_grant && request_fill) begin
        fill_granted <= 1'b1;
      end
    end
  end

  // fill word, read only while fill_full is set
  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_word <= fill_data;
    end
  end

endmodule
