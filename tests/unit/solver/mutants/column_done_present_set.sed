# files: rxd_lane.sv
# A column without a term adds its log
s/^      column_done_present_q <= column_present_q\[lower_context_q\] || lower_add_q;$/      column_done_present_q <= 1'b1;/
