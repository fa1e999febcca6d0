# files: rxd_lane.sv
# L' takes the magnitude of L
s/^  assign lower_value = fma_result\[31\] ? -\$signed({1'b0, lower_magnitude}) : \$signed({1'b0, lower_magnitude});$/  assign lower_value = $signed({1'b0, lower_magnitude});/
