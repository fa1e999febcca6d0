# files: rxd_lane.sv
# A column log above 2047 wraps into the total
s/^        column_log_q\[c\] <= \$signed(column_done_log) > \$signed({5'd0, COLUMN_LOG_LIMIT})$/        column_log_q[c] <= 1'b0/
