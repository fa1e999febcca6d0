# files: rxd_lane.sv
# An L without a term still writes the column sum
s/^      if (lower_step_q \&\& lower_add_q \&\& lower_context_q == 1'(c)) begin$/      if (lower_step_q \&\& lower_context_q == 1'(c)) begin/
