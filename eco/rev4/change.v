// Revision 4 on the spare masters, gate by gate. Every input is a net of the block as it stands, read in the polarity
// that the net carries (the registers' QN nets hold the complement), and every gate is a spare cell.
module rev4_change (
  // doorbell drops: credit overflow, count of 0 and retired head, with the context pipe's reset
  input  wire doorbell_overflow_n,
  input  wire doorbell_zero_n,
  input  wire doorbell_retired_n,
  input  wire pipe_reset,

  // event drops: reserved kind, lookup miss and pipe drop, with go-back-N's reset
  input  wire event_reserved_n,
  input  wire event_miss_n,
  input  wire event_pipe_dropped_n,
  input  wire event_reset,

  // drop numbers, bit 0 in the old drop registers and bit 1 in new flops
  input  wire doorbell_drops_0_n,
  input  wire doorbell_drops_1_n,
  input  wire event_drops_0_n,
  input  wire event_drops_1_n,

  // counters' bits 0 and 1, the AND of bit 0 and the drop register that the incrementer already forms, and the
  // registers' reset inverted
  input  wire doorbells_count_0_n,
  input  wire doorbells_count_1_n,
  input  wire doorbells_low_carry,
  input  wire events_count_0_n,
  input  wire events_count_1_n,
  input  wire events_low_carry,
  input  wire count_run,
  input  wire tie_low,

  // ID read, from revision 3's decode, read data bit 1 inverted and revision 3's bit 2
  input  wire id_address,
  input  wire id_read,
  input  wire read_data_1_d_n,
  input  wire read_data_2_d,

  output wire doorbell_drops_0_d,
  output wire doorbell_drops_1_d,
  output wire event_drops_0_d,
  output wire event_drops_1_d,
  output wire doorbells_count_0_d,
  output wire doorbells_count_1_d,
  output wire doorbells_carry_a,
  output wire doorbells_carry_b,
  output wire doorbell_error_n_a,
  output wire doorbell_error_n_b,
  output wire events_count_0_d,
  output wire events_count_1_d,
  output wire events_carry_a,
  output wire events_carry_b,
  output wire event_error_n_a,
  output wire event_error_n_b,
  output wire read_data_1_d_new,
  output wire read_data_2_d_new,
  output wire id_bit_0_off
);

  wire doorbell_half, doorbell_parity_n, doorbell_majority_n;
  wire event_half, event_parity_n, event_majority_n;
  wire doorbells_bit_0_n, doorbells_sum_1, doorbells_bit_1_n, doorbells_both, doorbells_carry_n, doorbells_carry;
  wire events_bit_0_n, events_sum_1, events_bit_1_n, events_both, events_carry_n, events_carry;
  wire doorbell_error_n, event_error_n;

  // doorbell drops of the cycle: bit 0 is the parity and bit 1 the majority of the three. An AOI22 with its inputs
  // paired is a NOR2, of which the clusters around the units have none left.
  XOR2x1_ASAP7_75t_L doorbell_half_xor (.A(doorbell_overflow_n), .B(doorbell_zero_n), .Y(doorbell_half));
  XOR2x1_ASAP7_75t_L doorbell_parity_xor (.A(doorbell_half), .B(doorbell_retired_n), .Y(doorbell_parity_n));
  AOI22x1_ASAP7_75t_L doorbell_bit_0_aoi (.A1(pipe_reset), .A2(pipe_reset), .B1(doorbell_parity_n),
    .B2(doorbell_parity_n), .Y(doorbell_drops_0_d));
  AO22x1_ASAP7_75t_L doorbell_majority_ao (.A1(doorbell_overflow_n), .A2(doorbell_zero_n), .B1(doorbell_retired_n),
    .B2(doorbell_half), .Y(doorbell_majority_n));
  AOI22x1_ASAP7_75t_L doorbell_bit_1_aoi (.A1(pipe_reset), .A2(pipe_reset), .B1(doorbell_majority_n),
    .B2(doorbell_majority_n), .Y(doorbell_drops_1_d));

  // event drops of the cycle
  XOR2x1_ASAP7_75t_L event_half_xor (.A(event_reserved_n), .B(event_miss_n), .Y(event_half));
  XOR2x1_ASAP7_75t_L event_parity_xor (.A(event_half), .B(event_pipe_dropped_n), .Y(event_parity_n));
  AOI22x1_ASAP7_75t_L event_bit_0_aoi (.A1(event_reset), .A2(event_reset), .B1(event_parity_n), .B2(event_parity_n),
    .Y(event_drops_0_d));
  AO22x1_ASAP7_75t_L event_majority_ao (.A1(event_reserved_n), .A2(event_miss_n), .B1(event_pipe_dropped_n),
    .B2(event_half), .Y(event_majority_n));
  AOI22x1_ASAP7_75t_L event_bit_1_aoi (.A1(event_reset), .A2(event_reset), .B1(event_majority_n),
    .B2(event_majority_n), .Y(event_drops_1_d));

  // DOORBELLS_DROPPED: bits 0 and 1 add the number, and the carry out of bit 1 takes the place of the incrementer's
  // carry into bit 2, the AND of bits 0 and 1 and the one-bit increment, through which alone bits 2 and up read them.
  // The carry leads a 30-stage ripple, so it is an AOI21 with a strong inverter, and the other gates are AOI22 and
  // OAI22 with paired inputs, which leave the AOI21 spares beside the counters to the carries.
  OAI22x1_ASAP7_75t_L doorbells_bit_0_oai (.A1(doorbells_count_0_n), .A2(doorbell_drops_0_n), .B1(count_run),
    .B2(count_run), .Y(doorbells_bit_0_n));
  AOI22x1_ASAP7_75t_L doorbells_bit_0_aoi (.A1(doorbells_count_0_n), .A2(doorbell_drops_0_n), .B1(doorbells_bit_0_n),
    .B2(doorbells_bit_0_n), .Y(doorbells_count_0_d));
  XOR2x1_ASAP7_75t_L doorbells_sum_1_xor (.A(doorbells_count_1_n), .B(doorbell_drops_1_n), .Y(doorbells_sum_1));
  OAI22x1_ASAP7_75t_L doorbells_bit_1_oai (.A1(doorbells_sum_1), .A2(doorbells_low_carry), .B1(count_run),
    .B2(count_run), .Y(doorbells_bit_1_n));
  AOI22x1_ASAP7_75t_L doorbells_bit_1_aoi (.A1(doorbells_sum_1), .A2(doorbells_low_carry), .B1(doorbells_bit_1_n),
    .B2(doorbells_bit_1_n), .Y(doorbells_count_1_d));
  NOR2x1_ASAP7_75t_L doorbells_both_nor (.A(doorbells_count_1_n), .B(doorbell_drops_1_n), .Y(doorbells_both));
  AOI21x1_ASAP7_75t_L doorbells_carry_aoi (.A1(doorbells_sum_1), .A2(doorbells_low_carry), .B(doorbells_both),
    .Y(doorbells_carry_n));
  INVx4_ASAP7_75t_L doorbells_carry_inv (.A(doorbells_carry_n), .Y(doorbells_carry));

  // EVENTS_DROPPED
  OAI22x1_ASAP7_75t_L events_bit_0_oai (.A1(events_count_0_n), .A2(event_drops_0_n), .B1(count_run), .B2(count_run),
    .Y(events_bit_0_n));
  AOI22x1_ASAP7_75t_L events_bit_0_aoi (.A1(events_count_0_n), .A2(event_drops_0_n), .B1(events_bit_0_n),
    .B2(events_bit_0_n), .Y(events_count_0_d));
  XOR2x1_ASAP7_75t_L events_sum_1_xor (.A(events_count_1_n), .B(event_drops_1_n), .Y(events_sum_1));
  OAI22x1_ASAP7_75t_L events_bit_1_oai (.A1(events_sum_1), .A2(events_low_carry), .B1(count_run), .B2(count_run),
    .Y(events_bit_1_n));
  AOI22x1_ASAP7_75t_L events_bit_1_aoi (.A1(events_sum_1), .A2(events_low_carry), .B1(events_bit_1_n),
    .B2(events_bit_1_n), .Y(events_count_1_d));
  NOR2x1_ASAP7_75t_L events_both_nor (.A(events_count_1_n), .B(event_drops_1_n), .Y(events_both));
  AOI21x1_ASAP7_75t_L events_carry_aoi (.A1(events_sum_1), .A2(events_low_carry), .B(events_both),
    .Y(events_carry_n));
  INVx4_ASAP7_75t_L events_carry_inv (.A(events_carry_n), .Y(events_carry));

  // ERROR_STATUS[0] and [2] are set when the number is not 0; their pins read the complement
  AO22x1_ASAP7_75t_L doorbell_error_ao (.A1(doorbell_drops_0_n), .A2(doorbell_drops_1_n), .B1(doorbell_drops_0_n),
    .B2(doorbell_drops_1_n), .Y(doorbell_error_n));
  AO22x1_ASAP7_75t_L event_error_ao (.A1(event_drops_0_n), .A2(event_drops_1_n), .B1(event_drops_0_n),
    .B2(event_drops_1_n), .Y(event_error_n));

  // ID: bit 1's term is gated off, bit 2 gains one, revision 3's bit 0 term is tied off
  AOI21x1_ASAP7_75t_L read_data_1_aoi (.A1(id_address), .A2(id_read), .B(read_data_1_d_n), .Y(read_data_1_d_new));
  AO22x1_ASAP7_75t_L read_data_2_ao (.A1(id_address), .A2(id_read), .B1(read_data_2_d), .B2(read_data_2_d),
    .Y(read_data_2_d_new));

  assign doorbells_carry_a = doorbells_carry;
  assign doorbells_carry_b = doorbells_carry;
  assign events_carry_a = events_carry;
  assign events_carry_b = events_carry;
  assign doorbell_error_n_a = doorbell_error_n;
  assign doorbell_error_n_b = doorbell_error_n;
  assign event_error_n_a = event_error_n;
  assign event_error_n_b = event_error_n;
  assign id_bit_0_off = tie_low;

endmodule
