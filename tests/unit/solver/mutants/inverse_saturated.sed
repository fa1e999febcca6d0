# files: rxd_lane.sv
# acc saturated at the ends of its 14 bits instead of wrapped
s/^      entry_q <= update\[13:0\];$/      entry_q <= update_wide ? (update < 0 ? 14'h2000 : 14'h1FFF) : update[13:0];/
