`timescale 1ns/1ps

module reset_x_tb;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic [15:0]  scan_out;
  logic         doorbell_ready;
  logic         fetch_valid;
  logic [63:0]  fetch_data;
  logic         fill_ready;
  logic         ack_ready;
  logic         descriptor_valid;
  logic [127:0] descriptor_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hsel = 1'b0;

  int unsigned errors = 0;
  int unsigned checked = 0;

  always #0.6 clk_core = ~clk_core;
  always #1.25 clk_fabric = ~clk_fabric;

  txsched dut (
    .clk_core         (clk_core),
    .clk_fabric       (clk_fabric),
    .rst_core_n       (rst_core_n),
    .rst_fabric_n     (rst_fabric_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .doorbell_valid   (1'b0),
    .doorbell_data    (64'h0),
    .doorbell_ready   (doorbell_ready),
    .fetch_valid      (fetch_valid),
    .fetch_data       (fetch_data),
    .fetch_ready      (1'b1),
    .fill_valid       (1'b0),
    .fill_data        (256'h0),
    .fill_ready       (fill_ready),
    .ack_valid        (1'b0),
    .ack_data         (48'h0),
    .ack_ready        (ack_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ready (1'b1),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b010),
    .ahb_hwdata       (32'h0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp)
  );

  // control outputs of the core domain
  // scan_out is left out: in functional mode it shows the last flop of each chain, which may hold data
  // that no reset reaches
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      checked++;
      if ($isunknown({doorbell_ready, fetch_valid, fill_ready, ack_ready, descriptor_valid})) begin
        errors++;
        if (errors < 10) begin
          $display("unknown core control output at %0t: doorbell_ready=%b fetch_valid=%b fill_ready=%b ack_ready=%b descriptor_valid=%b",
                   $time, doorbell_ready, fetch_valid, fill_ready, ack_ready, descriptor_valid);
        end
      end
    end
  end

  // control outputs of the fabric domain
  always @(posedge clk_fabric) begin
    if (rst_fabric_n) begin
      checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors < 10) begin
          $display("unknown fabric control output at %0t: ahb_hreadyout=%b ahb_hresp=%b", $time, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // reset, idle, then one register read
  initial begin
    repeat (8) @(posedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);

    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h000;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    repeat (40) @(posedge clk_fabric);

    if (checked == 0) begin
      $display("RESET X CHECK FAIL: nothing was checked");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("RESET X CHECK FAIL: %0d unknown control outputs after reset", errors);
      $fatal(1);
    end
    $display("RESET X CHECK PASS: %0d samples, no unknown control output after reset", checked);
    $finish;
  end

endmodule
