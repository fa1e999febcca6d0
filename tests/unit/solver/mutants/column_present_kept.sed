# files: rxd_lane.sv
# Column sum not restarted after the column's last L
s/^          column_present_q\[c\] <= lower_last_q ? 1'b0 : column_present_q\[c\] || lower_add_q;$/          column_present_q[c] <= column_present_q[c] || lower_add_q;/
