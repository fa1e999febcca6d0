# files: rxd_lane.sv
# acc set from L' with 8 fraction bits
s/^  assign set_magnitude = 12'((step_lower_q\[19\] ? -step_lower_q : step_lower_q) >> 7);$/  assign set_magnitude = 12'((step_lower_q[19] ? -step_lower_q : step_lower_q) >> 6);/
