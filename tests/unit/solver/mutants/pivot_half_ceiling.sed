# files: rxd_lane.sv
# Pivot scaled by the half exponent rounded up
s/^      pivot_half_q <= half_exponent(diagonal\[12:5\]);$/      pivot_half_q <= half_exponent(diagonal[12:5] + 8'd1);/
