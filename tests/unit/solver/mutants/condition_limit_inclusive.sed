# files: rxd_lane.sv
# Conditioning test fails at the limit itself
s/^                         || \$signed(trace_log_q\[writeback_context\]) > CONDITION_LIMIT;$/                         || $signed(trace_log_q[writeback_context]) >= CONDITION_LIMIT;/
