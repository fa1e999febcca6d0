# files: rxd_lane.sv
# w read with the exponent's parity inverted
s/^    return 16'({~entry\[5\], 5'd0}) + 16'(LOG_UP\[entry\[4:0\]\]);$/    return 16'({entry[5], 5'd0}) + 16'(LOG_UP[entry[4:0]]);/
