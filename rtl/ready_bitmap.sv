module ready_bitmap
  import txsched_pkg::*;
#(
  parameter int SET_PORTS = 2
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [SET_PORTS-1:0]               set_valid,
  input  logic [SET_PORTS*QP_BITS-1:0]       set_qp,
  output logic                               set_room,

  input  logic [$clog2(WINDOW_ENTRIES):0]    free_entries,
  output logic                               scan_valid,
  input  logic                               scan_ready,
  output logic [QP_BITS-1:0]                 scan_qp,

  output logic                               bitmap_empty,
  output logic                               core_up
);

  localparam int ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = 4;
  localparam int COUNT_BITS = 5;
  localparam int EIDX = $clog2(WINDOW_ENTRIES);

  // Sets still in the pipe when set_room falls (five side ops and five
  // issues at most) must fit, so the queue stops taking new work at 6.
  localparam int SET_ROOM_LIMIT = 6;

  // Lookup and bank pipe latency from a scanner handshake to the window's
  // free count. Offers inside it are counted against the free entries.
  localparam int OFFER_HISTORY = 8;

  // macro
  logic                read_enable;
  logic [ROW_BITS-1:0] read_address;
  logic [ROWS-1:0]     read_data;
  logic                write_enable;
  logic [ROW_BITS-1:0] write_address;
  logic [ROWS-1:0]     write_data;
  logic [ROWS-1:0]     write_mask;

  sram_64x64_1r1w u_bitmap_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // initialization sweep
  logic                sweep_active;
  logic [ROW_BITS-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      core_up <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == ROW_BITS'(ROWS - 1)) begin
        sweep_active <= 1'b0;
        core_up <= 1'b1;
      end
    end
  end

  // set queue
  logic [QP_BITS-1:0]    queue_qp [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic [COUNT_BITS-1:0] arrivals;
  logic                  dequeue;
  logic [QP_BITS-1:0]    head_qp;
  logic [ROW_BITS-1:0]   head_row;
  logic [5:0]            head_bit;

  assign head_qp = queue_qp[queue_head];
  assign head_row = head_qp[11:6];
  assign head_bit = head_qp[5:0];

  always_comb begin
    arrivals = '0;
    for (int i = 0; i < SET_PORTS; i++) begin
      arrivals = arrivals + {{(COUNT_BITS-1){1'b0}}, set_valid[i]};
    end
  end

  assign queue_count_next = queue_count + arrivals - {{(COUNT_BITS-1){1'b0}}, dequeue};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + arrivals[QUEUE_BITS-1:0];
      queue_head <= queue_head + {{(QUEUE_BITS-1){1'b0}}, dequeue};
      queue_count <= queue_count_next;
    end
  end

  // queue slots, read only while queue_count holds them
  always_ff @(posedge clk) begin
    for (int i = 0; i < SET_PORTS; i++) begin
      logic [QUEUE_BITS-1:0] slot;
      slot = queue_tail;
      for (int j = 0; j < i; j++) begin
        slot = slot + {{(QUEUE_BITS-1){1'b0}}, set_valid[j]};
      end
      if (set_valid[i]) begin
        queue_qp[slot] <= set_qp[i*QP_BITS +: QP_BITS];
      end
    end
  end

  // lowest set bit in two levels of eight, to keep the search short
  function automatic logic [5:0] first_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] offset;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = g[2:0];
      end
    end
    group_bits = bits[group*8 +: 8];
    offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        offset = i[2:0];
      end
    end
    return {group, offset};
  endfunction

  // summary and row choice
  logic [ROWS-1:0]     summary;
  logic [ROW_BITS-1:0] pointer;
  logic [ROWS-1:0]     upper_rows;
  logic [ROW_BITS-1:0] load_row;
  logic                scan_load;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      upper_rows[i] = summary[i] && (i >= int'(pointer));
    end
  end

  assign load_row = (upper_rows != '0) ? first_set(upper_rows) : first_set(summary);

  // held row
  logic                held_valid;
  logic                loading;
  logic [ROW_BITS-1:0] held_row;
  logic [ROWS-1:0]     held_bits;
  logic [ROWS-1:0]     current_bits;
  logic [ROWS-1:0]     take_mask;
  logic [ROWS-1:0]     merge_mask;
  logic [ROWS-1:0]     held_bits_next;
  logic                held_valid_next;
  logic                merge_into_held;
  logic [5:0]          take_bit;
  logic                take;

  // offer register
  logic               offer_valid;
  logic [QP_BITS-1:0] offer_qp;
  logic               offer_valid_next;
  logic               handshake;
  logic               room_ok;

  assign scan_load = core_up && !held_valid && !loading && (summary != '0);
  assign merge_into_held = (held_valid || loading) && (head_row == held_row);
  assign dequeue = core_up && !scan_load && (queue_count != '0);

  assign current_bits = loading ? read_data : held_bits;

  assign take_bit = first_set(current_bits);

  assign handshake = scan_valid && scan_ready;
  assign take = (held_valid || loading) && (current_bits != '0) && (!offer_valid || handshake);
  assign take_mask = take ? (ROWS'(1) << take_bit) : '0;
  assign merge_mask = (dequeue && merge_into_held) ? (ROWS'(1) << head_bit) : '0;
  assign held_bits_next = (current_bits & ~take_mask) | merge_mask;
  assign held_valid_next = (held_valid || loading) && (held_bits_next != '0);
  assign offer_valid_next = take || (offer_valid && !handshake);

  always_ff @(posedge clk) begin
    if (rst) begin
      summary <= '0;
      pointer <= '0;
      held_valid <= 1'b0;
      loading <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      if (scan_load) begin
        summary[load_row] <= 1'b0;
        pointer <= load_row + 1'b1;
      end else if (dequeue && !merge_into_held) begin
        summary[head_row] <= 1'b1;
      end
      loading <= scan_load;
      held_valid <= held_valid_next;
      offer_valid <= offer_valid_next;
    end
  end

  // held row and offer, read only behind held_valid, loading and offer_valid
  always_ff @(posedge clk) begin
    if (scan_load) begin
      held_row <= load_row;
    end
    held_bits <= held_bits_next;
    if (take) begin
      offer_qp <= {held_row, take_bit};
    end
  end

  // macro ports
  always_comb begin
    read_enable = scan_load;
    read_address = load_row;
    write_enable = 1'b0;
    write_address = head_row;
    write_data = '1;
    write_mask = ROWS'(1) << head_bit;
    if (sweep_active) begin
      write_enable = 1'b1;
      write_address = sweep_row;
      write_data = '0;
      write_mask = '1;
    end else if (scan_load) begin
      write_enable = 1'b1;
      write_address = load_row;
      write_data = '0;
      write_mask = '1;
    end else if (dequeue && !merge_into_held) begin
      write_enable = 1'b1;
    end
  end

  // offers in flight against the window
  logic [OFFER_HISTORY-2:0] offer_history;
  logic [OFFER_HISTORY-1:0] offer_history_next;
  logic [EIDX:0]            offers_in_flight;

  assign offer_history_next = {offer_history, handshake};

  always_comb begin
    offers_in_flight = '0;
    for (int i = 0; i < OFFER_HISTORY; i++) begin
      offers_in_flight = offers_in_flight + {{EIDX{1'b0}}, offer_history_next[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_history <= '0;
      room_ok <= 1'b0;
    end else begin
      offer_history <= offer_history_next[OFFER_HISTORY-2:0];
      room_ok <= free_entries > offers_in_flight;
    end
  end

  assign scan_valid = offer_valid && room_ok;
  assign scan_qp = offer_qp;

  // status flops
  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_empty <= 1'b0;
      set_room <= 1'b0;
    end else begin
      bitmap_empty <= core_up && (summary == '0) && (queue_count == '0) && (set_valid == '0) && !held_valid && !loading && !offer_valid;
      set_room <= queue_count_next <= COUNT_BITS'(SET_ROOM_LIMIT);
    end
  end

endmodule
