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

  // deliberate fault for the reset X check: doorbell_ready comes from a flop
  // that no reset reaches, so it stays unknown after reset
  logic ready_unreset;

  always_ff @(posedge clk_core) begin
    ready_unreset <= ready_unreset;
  end

  assign doorbell_ready = ready_unreset;
  assign scan_out = '0;
  assign fetch_valid = 1'b0;
  assign fetch_data = '0;
  assign fill_ready = 1'b0;
  assign ack_ready = 1'b0;
  assign descriptor_valid = 1'b0;
  assign descriptor_data = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;

endmodule
