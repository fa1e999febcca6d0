# files: rxd_lane.sv
# Scaled pivot's log rounded up (LOG_UP in place of LOG_DOWN)
s/^  assign captured_log = 16'(\$signed({8'd0, fma_result\[30:23\], LOG_DOWN\[fma_result\[22:18\]\]})) - 16'sd4064$/  assign captured_log = 16'($signed({8'd0, fma_result[30:23], 5'd0})) + 16'(LOG_UP[fma_result[22:18]]) - 16'sd4064/
