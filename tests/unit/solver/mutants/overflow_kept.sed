# files: rxd_lane.sv
# Overflow not cleared at a load
s/^          inverse_wide_q\[c\] <= 1'b0;$/          inverse_wide_q[c] <= inverse_wide_q[c];/
