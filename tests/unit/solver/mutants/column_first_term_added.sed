# files: rxd_lane.sv
# First term of a column log-added to the sum left before it
s/^  assign column_next = column_present_q\[lower_context_q\]$/  assign column_next = 1'b1/
