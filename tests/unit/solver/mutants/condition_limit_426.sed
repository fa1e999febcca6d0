# files: rxd_lane.sv
# Conditioning limit one unit too high
s/^  localparam logic signed \[15:0\] CONDITION_LIMIT = 16'sd425;$/  localparam logic signed [15:0] CONDITION_LIMIT = 16'sd426;/
