# files: rxd_lane.sv
# acc set from L' with 11 fraction bits
s/^  assign set_magnitude = 22'((step_lower_q\[22\] ? -step_lower_q : step_lower_q) >> 7);$/  assign set_magnitude = 22'((step_lower_q[22] ? -step_lower_q : step_lower_q) >> 6);/
