# files: rxd_lane.sv
# Column log not cleared at a load
s/^        column_log_q\[c\] <= '0;$/        column_log_q[c] <= column_log_q[c];/
