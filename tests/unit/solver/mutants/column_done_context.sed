# files: rxd_lane.sv
# Finished column's log added to the other context
s/^      column_done_context_q <= lower_context_q;$/      column_done_context_q <= !lower_context_q;/
