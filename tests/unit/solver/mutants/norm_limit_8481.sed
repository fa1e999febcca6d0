# files: rxd_lane.sv
# Error-bound limit one unit too high, seen only where the conditioning test passes
s/^  localparam logic \[14:0\] NORM_LIMIT = 15'd8480;$/  localparam logic [14:0] NORM_LIMIT = 15'd8481;/
