# files: rxd_lane.sv
# Finished column takes the last L's sum even without a term
s/^      column_done_sum_q <= lower_add_q ? column_next : column_sum_q\[lower_context_q\];$/      column_done_sum_q <= column_next;/
