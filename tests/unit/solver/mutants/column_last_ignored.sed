# files: rxd_lane.sv
# Every L finishes a column
s/^      column_done_q <= lower_step_q \&\& lower_last_q;$/      column_done_q <= lower_step_q;/
