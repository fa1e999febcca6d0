# Ports of the ECO revision's two new modules and the base objects they join
#
# Names are those of the routed base netlist. An object INSTANCE/PIN splits at
# its last slash, and a one-bit port has no index. The modules are inserted in
# the order below, so the window count's change[k] takes the net that the
# column count's count[k] drives: bits 0 to 3 also drive cs9 D[15:12], and
# bit 4, which goes to the window count only, gets its net from its own open
# pin. The new flops have no reset. Each clock line names the leaf to join
# first; flops beyond its fanout go to the other leaves cut for the same
# reserve.

# Column count, beside the cs9 slice
\u_column_sum.u_cs[9].g_narrow.u_flag_column clk clock \u_column_sum.u_cs[9].u_slice.capture_q[2]$_DFF_P_
\u_column_sum.u_cs[9].g_narrow.u_flag_column row_flag netof \u_line_buffer.row_q[60]$_DFF_P_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column arriving_take netof \u_column_sum.at_q[4]$_DFF_PN0_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column leaving_take netof \u_column_sum.at_q[5]$_DFF_PN0_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column difference_load netof \u_column_sum.u_cs[9].u_slice.addend_load_q$_DFF_PN0_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column add_load netof \u_column_sum.u_cs[9].u_slice.add_load_q$_DFF_PN0_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column delta_load netof \u_column_sum.u_cs[9].u_slice.delta_load_q$_DFF_PN0_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column zero netof \u_column_sum.u_cs[9].u_slice.zero_q$_DFF_PN0_/Q
\u_column_sum.u_cs[9].g_narrow.u_flag_column read_count[0] netof \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DOUT[12]
\u_column_sum.u_cs[9].g_narrow.u_flag_column read_count[1] netof \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DOUT[13]
\u_column_sum.u_cs[9].g_narrow.u_flag_column read_count[2] netof \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DOUT[14]
\u_column_sum.u_cs[9].g_narrow.u_flag_column read_count[3] netof \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DOUT[15]
\u_column_sum.u_cs[9].g_narrow.u_flag_column count[0] takes \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DIN[12]
\u_column_sum.u_cs[9].g_narrow.u_flag_column count[1] takes \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DIN[13]
\u_column_sum.u_cs[9].g_narrow.u_flag_column count[2] takes \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DIN[14]
\u_column_sum.u_cs[9].g_narrow.u_flag_column count[3] takes \u_column_sum.u_cs[9].g_narrow.u_sram.u_macro/A_DIN[15]
\u_column_sum.u_cs[9].g_narrow.u_flag_column count[4] netof \u_column_sum.u_cs[9].g_narrow.u_flag_column/count[4]

# Window count and the OR into mark_q, beside mark_q
\u_covariance.u_flag_window clk clock \u_covariance.mark_q$_DFFE_PN0P_
\u_covariance.u_flag_window change[0] netof \u_column_sum.u_cs[9].g_narrow.u_flag_column/count[0]
\u_covariance.u_flag_window change[1] netof \u_column_sum.u_cs[9].g_narrow.u_flag_column/count[1]
\u_covariance.u_flag_window change[2] netof \u_column_sum.u_cs[9].g_narrow.u_flag_column/count[2]
\u_covariance.u_flag_window change[3] netof \u_column_sum.u_cs[9].g_narrow.u_flag_column/count[3]
\u_covariance.u_flag_window change[4] netof \u_column_sum.u_cs[9].g_narrow.u_flag_column/count[4]
\u_covariance.u_flag_window box_update netof \u_covariance.at_q[26]$_DFF_PN0_/Q
\u_covariance.u_flag_window box_valid netof \u_covariance.second_q[7]$_DFFE_PN0P_/Q
\u_covariance.u_flag_window box_restart netof \u_covariance.second_q[6]$_DFFE_PN0P_/Q
\u_covariance.u_flag_window flag_take netof \u_covariance.at_q[36]$_DFF_PN0_/Q
\u_covariance.u_flag_window mark_load netof \u_covariance.at_q[44]$_DFF_PN0_/Q
\u_covariance.u_flag_window mark_score netof \u_covariance.third_q[5]$_DFFE_PN0P_/Q
\u_covariance.u_flag_window mark_in netof \u_covariance.mark_q$_DFFE_PN0P_/D
\u_covariance.u_flag_window mark_out takes \u_covariance.mark_q$_DFFE_PN0P_/D
