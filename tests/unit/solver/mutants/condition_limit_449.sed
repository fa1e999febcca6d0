# files: rxd_lane.sv
# Conditioning limit one unit too high
s/^  localparam logic signed \[14:0\] CONDITION_LIMIT = 15'sd448;$/  localparam logic signed [14:0] CONDITION_LIMIT = 15'sd449;/
