# files: rxd_lane.sv
# Product truncated toward zero instead of floored
s/^      product_q <= step_set_q ? set_value : 23'(product >>> 17);$/      product_q <= step_set_q ? set_value : 23'(product < 0 ? -((-product) >>> 17) : product >>> 17);/
