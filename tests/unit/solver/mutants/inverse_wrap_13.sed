# files: rxd_lane.sv
# acc kept in 13 bits
s/^      entry_q <= update\[13:0\];$/      entry_q <= 14'($signed(update[12:0]));/
