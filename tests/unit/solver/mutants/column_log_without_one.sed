# files: rxd_lane.sv
# Column log of the sum instead of one plus the sum
s/^  assign column_done_log = log_add(15'sd0, column_done_sum_q);$/  assign column_done_log = column_done_sum_q;/
