module rev3_change (
  input  wire intake_entry_valid_0,
  input  wire lookup_stage_valid,
  input  wire lookup_queue_valid_0,
  input  wire pipe_p1_valid_0,
  input  wire pipe_p1_valid_1,
  input  wire pipe_side_r1_valid,
  input  wire pipe_r2_valid,
  input  wire pipe_side_set_valid,
  input  wire pipe_issue_set_valid,
  input  wire pipe_resend_free_4,
  input  wire window_free_entries_5,
  input  wire window_reject_set_bitmap,
  input  wire bitmap_empty,
  input  wire descriptor_output_valid,
  input  wire event_pin_valid,
  input  wire event_entry_valid_0,
  input  wire handler_entry_valid_0,
  input  wire handler_entry_valid_1,
  input  wire handler_entry_valid_2,
  input  wire handler_entry_valid_3,
  input  wire handler_entry_valid_4,
  input  wire handler_entry_valid_5,
  input  wire handler_entry_valid_6,
  input  wire handler_entry_valid_7,
  input  wire handler_entry_valid_8,
  input  wire handler_entry_valid_9,
  input  wire handler_entry_valid_10,
  input  wire handler_entry_valid_11,
  input  wire handler_entry_valid_12,
  input  wire handler_entry_valid_13,
  input  wire handler_entry_valid_14,
  input  wire handler_entry_valid_15,
  input  wire handler_fill_full,
  input  wire retire_request,
  input  wire read_data_0_d,
  input  wire read_data_2_d,
  input  wire reg_request,
  input  wire reg_write,
  input  wire reg_address_0,
  input  wire reg_address_1,
  input  wire reg_address_2,
  input  wire reg_address_3,
  input  wire reg_address_4,
  input  wire reg_address_5,
  input  wire reg_address_6,
  input  wire reg_address_7,
  input  wire reg_address_8,
  input  wire reg_address_9,
  input  wire reg_address_10,
  input  wire reg_address_11,
  input  wire quiescent,
  output wire busy_next,
  output wire read_data_0_d_new,
  output wire read_data_2_d_new
);

  wire fetch_entries;
  wire pipe_work;
  wire address_id;
  wire address_status;
  wire read_strobe;

  // fetch entries
  assign fetch_entries = handler_entry_valid_0 | handler_entry_valid_1 | handler_entry_valid_2 | handler_entry_valid_3 | handler_entry_valid_4 | handler_entry_valid_5 | handler_entry_valid_6 | handler_entry_valid_7 | handler_entry_valid_8 | handler_entry_valid_9 | handler_entry_valid_10 | handler_entry_valid_11 | handler_entry_valid_12 | handler_entry_valid_13 | handler_entry_valid_14 | handler_entry_valid_15;

  // bank pipe and its resend table
  assign pipe_work = pipe_p1_valid_0 | pipe_p1_valid_1 | pipe_side_r1_valid | pipe_r2_valid | pipe_side_set_valid | pipe_issue_set_valid | ~pipe_resend_free_4;

  // new flop, its QN is quiescent
  assign busy_next = intake_entry_valid_0 | lookup_stage_valid | lookup_queue_valid_0 | pipe_work | ~window_free_entries_5 | window_reject_set_bitmap | ~bitmap_empty | descriptor_output_valid | event_pin_valid | event_entry_valid_0 | fetch_entries | handler_fill_full | retire_request;

  // reads of ID and STATUS
  assign read_strobe = reg_request & ~reg_write;
  assign address_id = ~reg_address_11 & ~reg_address_10 & ~reg_address_9 & ~reg_address_8 & ~reg_address_7 & ~reg_address_6 & ~reg_address_5 & ~reg_address_4 & ~reg_address_3 & ~reg_address_2 & ~reg_address_1 & ~reg_address_0;
  assign address_status = ~reg_address_11 & ~reg_address_10 & ~reg_address_9 & ~reg_address_8 & ~reg_address_7 & ~reg_address_6 & ~reg_address_5 & ~reg_address_4 & reg_address_3 & reg_address_2 & ~reg_address_1 & ~reg_address_0;

  // ID bit 0 and STATUS bit 2, both 0 before
  assign read_data_0_d_new = read_data_0_d | (read_strobe & address_id);
  assign read_data_2_d_new = read_data_2_d | (read_strobe & address_status & quiescent);

endmodule
