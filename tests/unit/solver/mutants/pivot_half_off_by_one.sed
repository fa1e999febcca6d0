# files: rxd_lane.sv
# Pivot scaled by one more than the half exponent
s/^                        - 16'(64 \* 16'(pivot_half_q));$/                        - 16'(64 * (16'(pivot_half_q) + 16'sd1));/
