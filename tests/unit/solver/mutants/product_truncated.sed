# files: rxd_lane.sv
# Product truncated toward zero instead of floored
s/^      product_q <= step_set_q ? set_value : 20'(product >>> 14);$/      product_q <= step_set_q ? set_value : 20'(product < 0 ? -((-product) >>> 14) : product >>> 14);/
