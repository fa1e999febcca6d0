# files: rxd_lane.sv
# Ratio sum starts at one unit
s/^        ratio_log_q\[c\] <= '0;$/        ratio_log_q[c] <= 15'd1;/
