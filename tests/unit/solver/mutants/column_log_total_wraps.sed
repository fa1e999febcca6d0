# files: rxd_lane.sv
# Column log total not held at the limit
s/^                           || column_log_total > 11'(COLUMN_LOG_LIMIT) ? COLUMN_LOG_LIMIT : column_log_total\[9:0\];$/                           ? COLUMN_LOG_LIMIT : column_log_total[9:0];/
