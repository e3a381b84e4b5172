# ==============================================================================
# eco_logic_ports.txt  Netlist objects on the ports of bsu_eco_logic
# ==============================================================================
# Port bits, kind and object, one bus a line. An input of kind q reads a
# register's output, d the net at its D pin as the start database has it
# (for a changed register its old next state), port an input port and pin a
# macro output. An output of kind d drives a register's D pin, pin a macro
# input. Registers go by the RTL name of their bit, and a range in the last
# brackets runs as the port's range does.
#
# The logic that an input marked delay reaches is mapped for delay, the rest
# for area. The floor's zero test follows the subtraction of stage U, whose
# results (the D nets of write_data0 and write_data1, bits 21 to 9) have
# about 3.6 ns left at the slow corner.

# Register ring
core_reset                      d     u_cdc.u_core_reset_sync.meta
cmd_valid                       q     u_cdc.core_cmd_valid
cmd_write                       q     u_cdc.core_cmd_write
cmd_addr[9:0]                   q     u_cdc.core_cmd_addr[9:0]
cmd_wdata[3:0]                  q     u_cdc.core_cmd_wdata[3:0]
core_busy                       q     u_cdc.core_state[1]
rsp_valid                       q     u_regs.rsp_valid
halo_response                   q     u_regs.halo_stage[2]
width_window[3:0]               q     u_regs.cfg_width_window[3:0]
bundle_rdata[3:0]               d     u_cdc.bundle_rdata[3:0]
width_window_next[3:0]          d     u_regs.cfg_width_window[3:0]
bundle_rdata_next[3:0]          d     u_cdc.bundle_rdata[3:0]

# Tile record in HALO
engine_buffer[1:0]              q     u_buffer_ctrl.engine_buffer[1:0]
record_width_window[3:0]        q     u_buffer_ctrl.record_width_window[0][3:0]
record_width_window[7:4]        q     u_buffer_ctrl.record_width_window[1][3:0]
record_width_window[11:8]       q     u_buffer_ctrl.record_width_window[2][3:0]
record_remove_threshold[12:0]   q     u_buffer_ctrl.record_remove_threshold[0][12:0]
record_remove_threshold[25:13]  q     u_buffer_ctrl.record_remove_threshold[1][12:0]
record_remove_threshold[38:26]  q     u_buffer_ctrl.record_remove_threshold[2][12:0]

# Stage M
m_valid                         q     u_halo_engine.m_valid
m_own                           q     u_halo_engine.m_own
cand_slot                       q     u_halo_engine.cand_slot
cand_width[5:0]                 q     u_halo_engine.cand_width[5:0]
word_width[5:0]                 d     u_halo_engine.u_word[0][8:3]
word_width[11:6]                d     u_halo_engine.u_word[1][8:3]
cand_width_next[5:0]            d     u_halo_engine.cand_width[5:0]

# Stages U and W
u_attenuated[0]                 q     u_halo_engine.u_word[0][0]
u_attenuated[1]                 q     u_halo_engine.u_word[1][0]
u_word_width[5:0]               q     u_halo_engine.u_word[0][8:3]
u_word_width[11:6]              q     u_halo_engine.u_word[1][8:3]
new_amplitude[12:0]             d     u_halo_engine.write_data0[21:9]   delay
new_amplitude[25:13]            d     u_halo_engine.write_data1[21:9]   delay
removed[0]                      d     u_halo_engine.write_data0[1]
removed[1]                      d     u_halo_engine.write_data1[1]
amplitude_bit0[0]               d     u_halo_engine.write_data0[9]
amplitude_bit0[1]               d     u_halo_engine.write_data1[9]
kill[1:0]                       d     u_halo_engine.kill_valid[1:0]
attenuated_next[0]              d     u_halo_engine.write_data0[0]
attenuated_next[1]              d     u_halo_engine.write_data1[0]
removed_next[0]                 d     u_halo_engine.write_data0[1]
removed_next[1]                 d     u_halo_engine.write_data1[1]
amplitude_bit0_next[0]          d     u_halo_engine.write_data0[9]
amplitude_bit0_next[1]          d     u_halo_engine.write_data1[9]
kill_next[1:0]                  d     u_halo_engine.kill_valid[1:0]
