# files: rxd_lane.sv
# Pivot log captured into both contexts. Equivalent under the schedule, which is the same for every
# input: the two contexts' pivot captures are at least nine cycles apart, at 120- and 126-cycle frames
# alike, and each row joins the trace sum at most five cycles after its own pivot's capture, so no
# capture of the other context falls in between.
s/^      if (writeback_capture && writeback_context == 1'(c)) begin$/      if (writeback_capture) begin/
