# files: rxd_lane.sv
# acc set to L' floored instead of its magnitude truncated
s/^  assign set_value = step_lower_q\[19\] ? -20'(\$signed({1'b0, set_magnitude})) : 20'(\$signed({1'b0, set_magnitude}));$/  assign set_value = step_lower_q >>> 7;/
