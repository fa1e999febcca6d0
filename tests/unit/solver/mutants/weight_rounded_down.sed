# files: rxd_lane.sv
# w rounded down
s/^    return 16'({~entry\[5\], 5'd0}) + 16'(LOG_UP\[entry\[4:0\]\]);$/    return 16'({~entry[5], 5'd0}) + 16'(LOG_DOWN[entry[4:0]]);/
