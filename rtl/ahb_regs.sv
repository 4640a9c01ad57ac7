module ahb_regs (
  input  logic         clk,
  input  logic         rst,

  // register access from the bridge
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [11:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,
  output logic         reg_error,

  // configuration
  output logic         pause,
  output logic         start,
  output logic [15:0]  inflight_limit,
  output logic [127:0] quantum,

  // retire command
  output logic         retire_request,
  output logic [11:0]  retire_qp,
  input  logic         retire_done,

  // status
  input  logic         core_ready,
  input  logic         doorbell_dropped,
  input  logic         fill_unmatched,
  input  logic         event_dropped,
  input  logic         descriptor_sent,
  input  logic         fetch_sent,
  input  logic         write_back_sent
);

  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
  localparam logic [15:0] INFLIGHT_LIMIT_RESET = 16'd64;
  localparam logic [15:0] QUANTUM_RESET = 16'd8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_INFLIGHT_LIMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_RETIRE = 12'h018;
  localparam logic [11:0] ADDRESS_DOORBELLS_DROPPED = 12'h040;
  localparam logic [11:0] ADDRESS_FILLS_UNMATCHED = 12'h044;
  localparam logic [11:0] ADDRESS_EVENTS_DROPPED = 12'h048;
  localparam logic [11:0] ADDRESS_DESCRIPTORS_SENT = 12'h04C;
  localparam logic [11:0] ADDRESS_FETCHES_SENT = 12'h050;
  localparam logic [11:0] ADDRESS_WRITEBACKS_SENT = 12'h054;

  logic        write_strobe;
  logic        retire_refused;
  logic [15:0] write_low_nonzero;
  logic        quantum_selected;
  logic [2:0]  quantum_index;

  logic [2:0]  error_status;
  logic [31:0] doorbells_dropped_count;
  logic [31:0] fills_unmatched_count;
  logic [31:0] events_dropped_count;
  logic [31:0] descriptors_sent_count;
  logic [31:0] fetches_sent_count;
  logic [31:0] writebacks_sent_count;
  logic [31:0] read_value;
  logic        unused_write_data;

  // no register is wider than 16 bits
  assign unused_write_data = ^reg_write_data[31:16];

  // requests before the sweep ends are filtered by the bridge
  assign write_strobe = reg_request & reg_write & core_ready & ~retire_refused;

  // one retire at a time
  assign retire_refused = reg_write & (reg_address == ADDRESS_RETIRE) & retire_request;

  // limit and quantum store 0 as 1
  assign write_low_nonzero = (reg_write_data[15:0] == 16'd0) ? 16'd1 : reg_write_data[15:0];

  assign quantum_selected = (reg_address[11:5] == 7'b0000_001) & (reg_address[1:0] == 2'b00);
  assign quantum_index = reg_address[4:2];

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pause <= 1'b0;
      start <= 1'b0;
      inflight_limit <= INFLIGHT_LIMIT_RESET;
    end else if (write_strobe) begin
      if (reg_address == ADDRESS_CONTROL) begin
        pause <= reg_write_data[0];
        start <= start | reg_write_data[1];
      end
      if (reg_address == ADDRESS_INFLIGHT_LIMIT) begin
        inflight_limit <= write_low_nonzero;
      end
    end
  end

  // retire request, held until the core reports it applied
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_request <= 1'b0;
    end else if (write_strobe && reg_address == ADDRESS_RETIRE) begin
      retire_request <= 1'b1;
    end else if (retire_done) begin
      retire_request <= 1'b0;
    end
  end

  // The QP is not readable and is used only while retire_request is set.
  always_ff @(posedge clk) begin
    if (write_strobe && reg_address == ADDRESS_RETIRE) begin
      retire_qp <= reg_write_data[11:0];
    end
  end

  // The class is picked by a loop of fixed selects because a variable
  // part-select on the left simulates wrongly once synthesized.
  always_ff @(posedge clk) begin
    if (rst) begin
      quantum <= {8{QUANTUM_RESET}};
    end else if (write_strobe && quantum_selected) begin
      for (int index = 0; index < 8; index++) begin
        if (quantum_index == 3'(index)) begin
          quantum[index*16 +: 16] <= write_low_nonzero;
        end
      end
    end
  end

  // error status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      error_status <= 3'b000;
    end else begin
      if (write_strobe && reg_address == ADDRESS_ERROR_STATUS) begin
        error_status <= (error_status & ~reg_write_data[2:0]) | {event_dropped, fill_unmatched, doorbell_dropped};
      end else begin
        error_status <= error_status | {event_dropped, fill_unmatched, doorbell_dropped};
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      doorbells_dropped_count <= '0;
      fills_unmatched_count <= '0;
      events_dropped_count <= '0;
      descriptors_sent_count <= '0;
      fetches_sent_count <= '0;
      writebacks_sent_count <= '0;
    end else begin
      doorbells_dropped_count <= doorbells_dropped_count + 32'(doorbell_dropped);
      fills_unmatched_count <= fills_unmatched_count + 32'(fill_unmatched);
      events_dropped_count <= events_dropped_count + 32'(event_dropped);
      descriptors_sent_count <= descriptors_sent_count + 32'(descriptor_sent);
      fetches_sent_count <= fetches_sent_count + 32'(fetch_sent);
      writebacks_sent_count <= writebacks_sent_count + 32'(write_back_sent);
    end
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    if (quantum_selected) begin
      read_value = {16'd0, quantum[quantum_index*16 +: 16]};
    end
    case (reg_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {30'd0, start, pause};
      ADDRESS_INFLIGHT_LIMIT: read_value = {16'd0, inflight_limit};
      ADDRESS_STATUS: read_value = {30'd0, retire_request, core_ready};
      ADDRESS_ERROR_STATUS: read_value = {29'd0, error_status};
      ADDRESS_DOORBELLS_DROPPED: read_value = doorbells_dropped_count;
      ADDRESS_FILLS_UNMATCHED: read_value = fills_unmatched_count;
      ADDRESS_EVENTS_DROPPED: read_value = events_dropped_count;
      ADDRESS_DESCRIPTORS_SENT: read_value = descriptors_sent_count;
      ADDRESS_FETCHES_SENT: read_value = fetches_sent_count;
      ADDRESS_WRITEBACKS_SENT: read_value = writebacks_sent_count;
      default: ;
    endcase
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= reg_request;
      reg_error <= reg_request & (~core_ready | retire_refused);
    end
  end

  // read only behind reg_done
  always_ff @(posedge clk) begin
    if (reg_request) begin
      reg_read_data <= reg_write ? 32'd0 : read_value;
    end
  end

endmodule
