module descriptor_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // from the descriptor build, never stalled
  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic [2:0]   credits_free,

  // south edge
  output logic         descriptor_valid,
  output logic [127:0] descriptor_data,
  input  logic         descriptor_ready
);

  localparam int BUFFER_ENTRIES = 4;
  localparam logic [2:0] SLOTS = 3'd5;

  logic [127:0] buffer_data [BUFFER_ENTRIES];
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic [2:0]   buffer_count;
  logic         buffer_empty;
  logic         output_valid;

  logic         output_free;
  logic         output_load;
  logic         take_head;
  logic         bypass;
  logic         push_to_buffer;
  logic [2:0]   buffer_count_next;
  logic         output_valid_next;
  logic [BUFFER_ENTRIES-1:0] entry_load;
  logic [BUFFER_ENTRIES-1:0] entry_clk;
  logic         output_clk;

  assign buffer_empty = (buffer_count == 3'd0);

  // descriptor_ready drives the output load in the same cycle
  assign output_free = ~output_valid | descriptor_ready;
  assign take_head = output_free & ~buffer_empty;
  assign bypass = output_free & buffer_empty & push_valid;
  assign output_load = take_head | bypass;
  assign push_to_buffer = push_valid & ~bypass;

  assign buffer_count_next = buffer_count + {2'b00, push_to_buffer} - {2'b00, take_head};
  assign output_valid_next = output_load | (output_valid & ~descriptor_ready);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      output_valid <= 1'b0;
      credits_free <= SLOTS;
    end else begin
      if (take_head) begin
        buffer_head <= buffer_head + 2'd1;
      end
      if (push_to_buffer) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      buffer_count <= buffer_count_next;
      output_valid <= output_valid_next;
      credits_free <= SLOTS - buffer_count_next - {2'b00, output_valid_next};
    end
  end

  // buffer entries, one clock gate each
  // An entry is read only while buffer_count holds it, so it has no reset.
  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_entry
    assign entry_load[entry] = push_to_buffer & (buffer_tail == 2'(entry));

    logic [127:0] entry_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= push_data;
    end

    assign buffer_data[entry] = entry_data;
  end

  // output register
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | rst),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      descriptor_data <= '0;
    end else if (buffer_empty) begin
      descriptor_data <= push_data;
    end else begin
      descriptor_data <= buffer_data[buffer_head];
    end
  end

  // low as soon as reset asserts
  assign descriptor_valid = output_valid & ~rst;

endmodule
