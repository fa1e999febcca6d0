# files: rxd_lane.sv
# Row sum joined times the scaled pivot instead of over it
s/^        trace_log_q\[c\] <= log_add(trace_log_q\[c\], row_log_q\[c\] - pivot_log_q\[c\]);$/        trace_log_q[c] <= log_add(trace_log_q[c], row_log_q[c] + pivot_log_q[c]);/
