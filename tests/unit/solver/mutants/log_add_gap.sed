# files: rxd_lane.sv
# Log-add gap in eighths of a unit step
s/^    gap = (above ? total - addend : addend - total) >> 2;$/    gap = (above ? total - addend : addend - total) >> 3;/
