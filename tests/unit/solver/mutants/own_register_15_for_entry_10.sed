# files: rxd_lane.sv
# Context 1 keeps acc[5][0] in register 15, beside its own acc[4][0]
s/^      return 5'd16;$/      return 5'd15;/
