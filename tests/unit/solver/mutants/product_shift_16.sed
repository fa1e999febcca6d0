# files: rxd_lane.sv
# Product taken with one fraction bit too many
s/^      product_q <= step_set_q ? set_value : 23'(product >>> 17);$/      product_q <= step_set_q ? set_value : 23'(product >>> 16);/
