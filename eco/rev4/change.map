# <port> <kind> <name>, names as in revision 3's netlist without the escaping backslash: net = that net, as it is (a
# register's QN net holds its complement), new = a new flop on a spare whose D the port driving NAME/D sets and whose
# QN is read, drives = the input pin that the output takes over
doorbell_overflow_n net u_context_pipe/_00739_
doorbell_zero_n net _04958_
doorbell_retired_n net _04957_
pipe_reset net net3286
event_reserved_n net net1779
event_miss_n net _04954_
event_pipe_dropped_n net _04956_
event_reset net net3565
doorbell_drops_0_n net _03395_
doorbell_drops_1_n new doorbell_drops_high/QN
event_drops_0_n net _03397_
event_drops_1_n new event_drops_high/QN
doorbells_count_0_n net u_ahb_regs/_0100_
doorbells_count_1_n net u_ahb_regs/_0101_
doorbells_low_carry net u_ahb_regs/_0754_
events_count_0_n net u_ahb_regs/_0004_
events_count_1_n net u_ahb_regs/_0005_
events_low_carry net u_ahb_regs/_0475_
count_run net net3545
tie_low net spare_18_tie0
id_address net eco_rev3_006
id_read net eco_rev3_014
read_data_1_d_n net u_ahb_regs/_0869_
read_data_2_d net eco_rev3_read_data_2_d_new
# drop numbers
doorbell_drops_0_d drives u_context_pipe/doorbell_dropped$_DFF_P_/D
doorbell_drops_1_d drives doorbell_drops_high/D
event_drops_0_d drives u_go_back_n/event_dropped$_DFF_P_/D
event_drops_1_d drives event_drops_high/D
# counters: bits 0 and 1, and the live pins of the incrementer's carry into bit 2 (u_ahb_regs/_0756_ and _0477_)
doorbells_count_0_d drives u_ahb_regs/doorbells_dropped_count[0]$_DFF_P_/D
doorbells_count_1_d drives u_ahb_regs/doorbells_dropped_count[1]$_DFF_P_/D
doorbells_carry_a drives u_ahb_regs/_2231_/B
doorbells_carry_b drives u_ahb_regs/_2678_/A1
events_count_0_d drives u_ahb_regs/events_dropped_count[0]$_DFF_P_/D
events_count_1_d drives u_ahb_regs/events_dropped_count[1]$_DFF_P_/D
events_carry_a drives u_ahb_regs/_1952_/B
events_carry_b drives u_ahb_regs/_2650_/A1
# ERROR_STATUS[0] and [2]
doorbell_error_n_a drives u_ahb_regs/_2642_/A1
doorbell_error_n_b drives u_ahb_regs/_2642_/B1
event_error_n_a drives u_ahb_regs/_2646_/A1
event_error_n_b drives u_ahb_regs/_2646_/B1
# ID
read_data_1_d_new drives u_ahb_regs/reg_read_data[1]$_DFFE_PP_/D
read_data_2_d_new drives u_ahb_regs/reg_read_data[2]$_DFFE_PP_/D
id_bit_0_off drives spare_17_11/A2
