# files: rxd_lane.sv
# The row's diagonal entry rounded up
s/^      row_log_q <= {1'b0, row_diagonal\[12:5\], 5'd0} + 14'(LOG_DOWN\[row_diagonal\[4:0\]\]);$/      row_log_q <= {1'b0, row_diagonal[12:5], 5'd0} + 14'(LOG_UP[row_diagonal[4:0]]);/
