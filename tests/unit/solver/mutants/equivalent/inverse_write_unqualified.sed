# files: rxd_lane.sv
# An inverse register also written in cycles without a product. Equivalent: every job ends with its
# setting step, and the product stage keeps its last step until the next one, so an idle cycle writes
# the value that the setting step has just written into the same register. After a reset in the middle
# of a job the rewrites can change that register, but every entry of acc is set before it is read.
s/^      \.enable      (product_valid_q && update_register == 5'(r)),$/      .enable      (update_register == 5'(r)),/
