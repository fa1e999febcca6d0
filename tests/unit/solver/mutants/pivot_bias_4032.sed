# files: rxd_lane.sv
# Scaled pivot's exponent bias one binary order short
s/^  assign captured_log = 16'(\$signed({8'd0, fma_result\[30:23\], LOG_DOWN\[fma_result\[22:18\]\]})) - 16'sd4064$/  assign captured_log = 16'($signed({8'd0, fma_result[30:23], LOG_DOWN[fma_result[22:18]]})) - 16'sd4032/
