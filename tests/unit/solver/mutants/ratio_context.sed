# files: rxd_lane.sv
# Pivot ratio added to the other context
s/^      ratio_context_q <= writeback_context;$/      ratio_context_q <= !writeback_context;/
