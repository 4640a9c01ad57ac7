module bridge_spacing #(
  parameter GAP = 5
) (
  input         clk_fabric,
  input         clk_core,
  input         rst_fabric,
  input         rst_core,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  input         core_ready,
  input         retire_done,
  input  [8:0]  events
);
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        reg_request;
  wire        reg_write;
  wire [11:0] reg_address;
  wire [31:0] reg_write_data;
  wire        reg_done;
  wire [31:0] reg_read_data;
  wire        reg_error;

  register_bridge u_register_bridge (
    .clk_fabric(clk_fabric), .rst_fabric(rst_fabric), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .clk_core(clk_core), .rst_core(rst_core), .core_ready(core_ready), .reg_request(reg_request),
    .reg_write(reg_write), .reg_address(reg_address), .reg_write_data(reg_write_data), .reg_done(reg_done),
    .reg_read_data(reg_read_data), .reg_error(reg_error)
  );

  ahb_regs u_ahb_regs (
    .clk(clk_core), .rst(rst_core), .reg_request(reg_request), .reg_write(reg_write), .reg_address(reg_address),
    .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_read_data(reg_read_data), .reg_error(reg_error),
    .pause(), .start(), .inflight_limit(), .quantum(), .retire_request(), .retire_qp(), .retire_done(retire_done),
    .core_ready(core_ready), .doorbell_dropped(events[0]), .fill_unmatched(events[1]), .event_dropped(events[2]),
    .descriptor_sent(events[3]), .fetch_sent(events[4]), .write_back_sent(events[5]), .resend_sent(events[6]),
    .rewind_applied(events[7]), .quiescent(events[8])
  );

  // core edges since the last access
  reg [3:0] since = 4'd15;
  always @(posedge clk_core)
    since <= reg_request ? 4'd0 : (since == 4'd15 ? since : since + 4'd1);

  // both halves start in reset
  reg core_reset_seen = 1'b0;
  reg fabric_reset_seen = 1'b0;
  always @(posedge clk_core)
    core_reset_seen <= core_reset_seen | rst_core;
  always @(posedge clk_fabric)
    fabric_reset_seen <= fabric_reset_seen | rst_fabric;

  // At 1.2 ns and 2.5 ns, two core edges at least fall between two fabric
  // edges.
  reg core_clock_was = 1'b1;
  reg fabric_clock_was = 1'b1;
  reg [1:0] core_edges = 2'd0;
  wire core_rise = clk_core && !core_clock_was;
  wire fabric_rise = clk_fabric && !fabric_clock_was;

  always @($global_clock) begin
    core_clock_was <= clk_core;
    fabric_clock_was <= clk_fabric;
    if (fabric_rise)
      core_edges <= 2'd0;
    else if (core_rise && core_edges != 2'd3)
      core_edges <= core_edges + 2'd1;
  end

  always @* begin
    if (fabric_rise)
      assume (core_edges >= 2'd2);
    if (!(core_reset_seen && fabric_reset_seen))
      assume (rst_core && rst_fabric);
    if (core_reset_seen && fabric_reset_seen && reg_request)
      assert (since >= GAP - 1);
  end
endmodule
