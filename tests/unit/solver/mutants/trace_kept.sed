# files: rxd_lane.sv
# Trace sum not cleared at a load
s/^        trace_log_q\[c\] <= '0;$/        trace_log_q[c] <= trace_log_q[c];/
