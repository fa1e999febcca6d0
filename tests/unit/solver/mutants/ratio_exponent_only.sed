# files: rxd_lane.sv
# Pivot ratio reads only the exponent of d
s/^      pivot_ratio_q <= 15'(diagonal_log_q) - 15'({fma_result\[30:23\], LOG_DOWN\[fma_result\[22:18\]\]});$/      pivot_ratio_q <= 15'(diagonal_log_q) - 15'({fma_result[30:23], 5'd0});/
