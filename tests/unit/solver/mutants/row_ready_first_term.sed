# files: rxd_lane.sv
# Row taken as complete at its first term
s/^      term_last_q <= product_set_q;$/      term_last_q <= 1'b1;/
