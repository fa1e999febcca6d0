# files: rxd_lane.sv
# Product taken with one fraction bit too many
s/^      product_q <= step_set_q ? set_value : 20'(product >>> 14);$/      product_q <= step_set_q ? set_value : 20'(product >>> 13);/
