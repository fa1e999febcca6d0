# files: rxd_lane.sv
# Conditioning test reads the other context's column log
s/^                         + \$signed({5'd0, column_log_q\[writeback_context\]}) > CONDITION_LIMIT;$/                         + $signed({5'd0, column_log_q[!writeback_context]}) > CONDITION_LIMIT;/
