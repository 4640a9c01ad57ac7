module class_arbiter
  import txsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [CLASSES-1:0][CREDIT_BITS-1:0]    quantum,
  input  logic [CLASSES-1:0]                     class_ready,
  input  logic                                   served,
  output logic [CLASSES-1:0]                     next_choice
);

  // one quantum plus a remainder of at most one packet
  localparam int DEFICIT_BITS = CREDIT_BITS + 1;

  logic [CLASSES-1:0] choice_q;
  logic [CLASSES-1:0] pick_choice_q;
  logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_q;

  logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_charged;
  logic [CLASSES-1:0][DEFICIT_BITS-1:0] deficit_d;
  logic [CLASSES-1:0] above_one;
  logic [CLASS_BITS-1:0] current;
  logic [CLASS_BITS-1:0] next_class;
  logic found;
  logic stay;

  // charge served packets
  // served is set when the pick of the previous cycle came from the class then
  // chosen. a fallback pick of another class is not charged.
  for (genvar c = 0; c < CLASSES; c++) begin : g_charge
    logic charge;

    assign charge = served & pick_choice_q[c];

    always_comb begin
      if (charge && deficit_q[c] != '0) begin
        deficit_charged[c] = deficit_q[c] - 1'b1;
      end else begin
        deficit_charged[c] = deficit_q[c];
      end
    end

    // the pick of this cycle is assumed to take one more
    assign above_one[c] = deficit_charged[c] > DEFICIT_BITS'(1);
  end

  // current class index
  always_comb begin
    current = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (choice_q[c]) begin
        current = CLASS_BITS'(c);
      end
    end
  end

  assign stay = |(choice_q & class_ready & above_one);

  // next ready class after the current one, the current one last
  always_comb begin
    logic [CLASS_BITS-1:0] candidate;
    found = 1'b0;
    next_class = current;
    for (int step = 1; step <= CLASSES; step++) begin
      candidate = current + CLASS_BITS'(step);
      if (!found && class_ready[candidate]) begin
        found = 1'b1;
        next_class = candidate;
      end
    end
  end

  // choice and deficits
  always_comb begin
    next_choice = choice_q;
    deficit_d = deficit_charged;
    if (!class_ready[current]) begin
      deficit_d[current] = '0;
    end
    if (!stay && found) begin
      next_choice = CLASSES'(1) << next_class;
      if (quantum[next_class] == '0) begin
        deficit_d[next_class] = deficit_charged[next_class] + 1'b1;
      end else begin
        deficit_d[next_class] = deficit_charged[next_class] + DEFICIT_BITS'(quantum[next_class]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_q <= CLASSES'(1);
      pick_choice_q <= '0;
      deficit_q <= '0;
    end else begin
      choice_q <= next_choice;
      pick_choice_q <= choice_q;
      deficit_q <= deficit_d;
    end
  end

endmodule
