`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FIRST_ONE = 4;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int alternate_start;
  int cycles;
  int failures;
  logic [CHAINS-1:0] observed [$];

  always #5 clk_core = ~clk_core;
  always #5 clk_fabric = ~clk_fabric;

  // shift mode with the resets inactive and the functional inputs idle
  txsched dut (
    .clk_core         (clk_core),
    .clk_fabric       (clk_fabric),
    .rst_core_n       (1'b1),
    .rst_fabric_n     (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .doorbell_valid   (1'b0),
    .doorbell_data    (64'h0),
    .doorbell_ready   (),
    .fetch_valid      (),
    .fetch_data       (),
    .fetch_ready      (1'b0),
    .fill_valid       (1'b0),
    .fill_data        (256'h0),
    .fill_ready       (),
    .ack_valid        (1'b0),
    .ack_data         (48'h0),
    .ack_ready        (),
    .descriptor_valid (),
    .descriptor_data  (),
    .descriptor_ready (1'b0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'h0),
    .ahb_htrans       (2'b00),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b010),
    .ahb_hwdata       (32'h0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hrdata       (),
    .ahb_hresp        ()
  );

  // zeros with a single one at a cycle of its own for each chain, then alternating bits
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < alternate_start) begin
      return cycle == FIRST_ONE + chain;
    end
    return (cycle + chain) % 2;
  endfunction

  // the cycle at which the single one leaves the chain, and the value of the zeros ahead of it
  function automatic void measure(int chain, output int delay, output logic zero);
    int first_known;
    delay = -1;
    zero = 1'bx;
    first_known = -1;
    for (int cycle = 0; cycle < alternate_start && cycle < observed.size(); cycle++) begin
      if (first_known < 0 && !$isunknown(observed[cycle][chain])) begin
        first_known = cycle;
        zero = observed[cycle][chain];
      end else if (first_known >= 0 && observed[cycle][chain] !== zero) begin
        delay = cycle - FIRST_ONE - chain;
        break;
      end
    end
  endfunction

  initial begin
    int delay;
    logic zero;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    alternate_start = FIRST_ONE + CHAINS + longest + 4;
    cycles = alternate_start + longest + 32;

    // scan_out is read on the falling edge, then the next bits go in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      observed.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) begin
          continue;
        end
        expected = stimulus(chain, cycle - length[chain]) ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] <= stimulus(chain, cycle);
      end
    end

    failures = 0;
    $display("chain  length  measured  inverted  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, delay, zero);
      $display("%5d  %6d  %8s  %8s  %7d  %6d", chain, length[chain], delay < 0 ? "none" : $sformatf("%0d", delay),
               zero === 1'b1 ? "yes" : zero === 1'b0 ? "no" : "unknown", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
