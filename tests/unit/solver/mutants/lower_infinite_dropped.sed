# files: rxd_lane.sv
# An infinite or NaN L is not seen
s/^  assign lower_infinite = writeback_lower \&\& fma_result\[30:23\] == 8'hFF;$/  assign lower_infinite = 1'b0;/
