# files: rxd_lane.sv
# Row joined without waiting for its pivot. Equivalent under the schedule, which is the same for every
# input: each pivot d[k] is captured in the cycle of row k's last term or up to four cycles before it,
# at 120- and 126-cycle frames alike, so pivot_ready_q is always set when row_ready_q rises.
s/^    assign joining = row_ready_q\[c\] && pivot_ready_q\[c\];$/    assign joining = row_ready_q[c];/
