# files: rxd_lane.sv
# L' range limit at 2^4
s/^  assign lower_wide = fma_result\[30:23\] != 8'd0 && lower_power >= 11'sd5;$/  assign lower_wide = fma_result[30:23] != 8'd0 \&\& lower_power >= 11'sd4;/
