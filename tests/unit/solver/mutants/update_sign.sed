# files: rxd_lane.sv
# Product added to acc instead of taken from it
s/^  assign update = product_set_q ? 24'(product_q) : 24'(update_target) - 24'(product_q);$/  assign update = product_set_q ? 24'(product_q) : 24'(update_target) + 24'(product_q);/
