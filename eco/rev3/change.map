# <port> <kind> <name>, names as in final.v without the escaping backslash: register = that flop's stored (Q) value, dpin = the net on that flop's D pin today, new = the added flop (D stores busy_next, QN is quiescent), drives = the D pin that the output takes over
intake_entry_valid_0 register u_doorbell_intake/entry_valid[0]$_DFF_P_
lookup_stage_valid register u_context_tags/stage_valid$_DFFE_PP_
lookup_queue_valid_0 register u_context_tags/queue_valid[0]$_DFFE_PP_
pipe_p1_valid_0 register u_context_pipe/p1_valid[0]$_DFF_P_
pipe_p1_valid_1 register u_context_pipe/p1_valid[1]$_DFF_P_
pipe_side_r1_valid register u_context_pipe/side_r1_valid$_DFF_P_
pipe_r2_valid register u_context_pipe/r2_valid$_DFF_P_
pipe_side_set_valid register u_context_pipe/side_set_valid$_DFF_P_
pipe_issue_set_valid register u_context_pipe/issue_set_valid$_DFF_P_
pipe_resend_free_4 register u_context_pipe/resend_free[4]$_DFF_P_
window_free_entries_5 register u_sched_window/free_entries[5]$_DFF_P_
window_reject_set_bitmap register u_sched_window/reject_set_bitmap$_DFF_P_
bitmap_empty register u_ready_bitmap/bitmap_empty$_DFF_P_
descriptor_output_valid register u_descriptor_out/output_valid$_DFF_P_
event_pin_valid register u_go_back_n/pin_valid$_DFF_P_
event_entry_valid_0 register u_go_back_n/entry_valid[0]$_DFFE_PP_
handler_entry_valid_0 register u_miss_handler/entry_valid[0]$_DFFE_PP_
handler_entry_valid_1 register u_miss_handler/entry_valid[1]$_DFFE_PP_
handler_entry_valid_2 register u_miss_handler/entry_valid[2]$_DFFE_PP_
handler_entry_valid_3 register u_miss_handler/entry_valid[3]$_DFFE_PP_
handler_entry_valid_4 register u_miss_handler/entry_valid[4]$_DFFE_PP_
handler_entry_valid_5 register u_miss_handler/entry_valid[5]$_DFFE_PP_
handler_entry_valid_6 register u_miss_handler/entry_valid[6]$_DFFE_PP_
handler_entry_valid_7 register u_miss_handler/entry_valid[7]$_DFFE_PP_
handler_entry_valid_8 register u_miss_handler/entry_valid[8]$_DFFE_PP_
handler_entry_valid_9 register u_miss_handler/entry_valid[9]$_DFFE_PP_
handler_entry_valid_10 register u_miss_handler/entry_valid[10]$_DFFE_PP_
handler_entry_valid_11 register u_miss_handler/entry_valid[11]$_DFFE_PP_
handler_entry_valid_12 register u_miss_handler/entry_valid[12]$_DFFE_PP_
handler_entry_valid_13 register u_miss_handler/entry_valid[13]$_DFFE_PP_
handler_entry_valid_14 register u_miss_handler/entry_valid[14]$_DFFE_PP_
handler_entry_valid_15 register u_miss_handler/entry_valid[15]$_DFFE_PP_
handler_fill_full register u_miss_handler/fill_full$_DFF_P_
retire_request register u_ahb_regs/retire_request$_DFFE_PP_
read_data_0_d dpin u_ahb_regs/reg_read_data[0]$_DFFE_PP_
read_data_2_d dpin u_ahb_regs/reg_read_data[2]$_DFFE_PP_
reg_request register u_register_bridge/reg_request$_DFF_P_
reg_write register u_register_bridge/reg_write$_DFFE_PP_
reg_address_0 register u_register_bridge/reg_address[0]$_DFFE_PP_
reg_address_1 register u_register_bridge/reg_address[1]$_DFFE_PP_
reg_address_2 register u_register_bridge/reg_address[2]$_DFFE_PP_
reg_address_3 register u_register_bridge/reg_address[3]$_DFFE_PP_
reg_address_4 register u_register_bridge/reg_address[4]$_DFFE_PP_
reg_address_5 register u_register_bridge/reg_address[5]$_DFFE_PP_
reg_address_6 register u_register_bridge/reg_address[6]$_DFFE_PP_
reg_address_7 register u_register_bridge/reg_address[7]$_DFFE_PP_
reg_address_8 register u_register_bridge/reg_address[8]$_DFFE_PP_
reg_address_9 register u_register_bridge/reg_address[9]$_DFFE_PP_
reg_address_10 register u_register_bridge/reg_address[10]$_DFFE_PP_
reg_address_11 register u_register_bridge/reg_address[11]$_DFFE_PP_
quiescent new new_flop/QN
busy_next drives new_flop/D
read_data_0_d_new drives u_ahb_regs/reg_read_data[0]$_DFFE_PP_/D
read_data_2_d_new drives u_ahb_regs/reg_read_data[2]$_DFFE_PP_/D
