# files: rxd_lane.sv
# Row joined as its pivot comes in, before the row sum is complete
s/^    assign joining = row_ready_q\[c\] && pivot_ready_q\[c\];$/    assign joining = pivot_ready_q[c];/
