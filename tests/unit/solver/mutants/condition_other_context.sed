# files: rxd_lane.sv
# Conditioning test reads the other context's trace sum
s/^                         || \$signed(trace_log_q\[writeback_context\]) > CONDITION_LIMIT;$/                         || $signed(trace_log_q[!writeback_context]) > CONDITION_LIMIT;/
