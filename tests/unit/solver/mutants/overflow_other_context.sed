# files: rxd_lane.sv
# Conditioning test reads the other context's overflow
s/^  assign condition_bad = inverse_wide_q\[writeback_context\]$/  assign condition_bad = inverse_wide_q[!writeback_context]/
