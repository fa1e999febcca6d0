# files: rxd_lane.sv
# An L with a zero exponent field adds a term
s/^      lower_add_q <= fma_result\[30:23\] != 8'd0 \&\& fma_result\[30:23\] != 8'hFF;$/      lower_add_q <= fma_result[30:23] != 8'hFF;/
