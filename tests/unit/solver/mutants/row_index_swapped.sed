# files: rxd_lane.sv
# The row's diagonal entry taken at the column index
s/^      if (row_index_q\[LATENCY-2\] == 3'(i)) begin$/      if (diagonal_index_q[LATENCY-2] == 3'(i)) begin/
