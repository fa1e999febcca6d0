# files: rxd_line_buffer.sv
# Control: the row select's gate also opens two cycles after the leaving pixel's load
s/^      row_load_q <= at_q\[ROW_ARRIVING-2\] | at_q\[ROW_LEAVING-2\] | at_q\[ROW_LEAVING-1\]$/      row_load_q <= at_q[ROW_LEAVING+1] | at_q[ROW_ARRIVING-2] | at_q[ROW_LEAVING-2] | at_q[ROW_LEAVING-1]/
