# files: rxd_lane.sv
# Context 1 keeps acc[4][0] in the shared register 6 instead of its own register 15
s/^      return 5'd15;$/      return 5'd6;/
