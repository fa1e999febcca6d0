# files: rxd_lane.sv
# Half exponent (E - 127) / 2 rounded toward zero instead of down
s/^    return 8'(unbiased >>> 1);$/    return 8'(unbiased \/ 2);/
