# files: rxd_lane.sv
# Log-add step not clamped at 63
s/^    step = gap\[15:6\] != '0 ? 6'd63 : gap\[5:0\];$/    step = gap[5:0];/
