# files: rxd_lane.sv
# acc kept in 16 bits
s/^        entry_q <= update\[16:0\];$/        entry_q <= 17'($signed(update[15:0]));/
