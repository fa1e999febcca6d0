# files: rxd_lane.sv
# An L with a zero exponent field read as a normal number
s/^  assign lower_magnitude = fma_result\[30:23\] == 8'd0 || lower_wide || lower_right >= 11'd24 ? '0$/  assign lower_magnitude = lower_wide || lower_right >= 11'd24 ? '0/
