# files: rxd_lane.sv
# Row sum not restarted at the row's first entry
s/^  assign row_base = sum_first_q ? weight_log(diagonal_q\[sum_context_q\]\[sum_row_q\]) : row_log_q\[sum_context_q\];$/  assign row_base = row_log_q[sum_context_q];/
