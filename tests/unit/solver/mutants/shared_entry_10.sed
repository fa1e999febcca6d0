# files: rxd_lane.sv
# Context 1 keeps acc[5][0] in the shared register 10 instead of its own register 16
s/^      return 5'd16;$/      return 5'd10;/
