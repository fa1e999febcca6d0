# files: rxd_lane.sv
# Product added to acc instead of taken from it
s/^  assign update = product_set_q ? 22'(product_q) : 22'(update_target) - 22'(product_q);$/  assign update = product_set_q ? 22'(product_q) : 22'(update_target) + 22'(product_q);/
