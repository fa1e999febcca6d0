# files: rxd_lane.sv
# Column log stops one unit low
s/^  localparam logic \[9:0\] COLUMN_LOG_LIMIT = 10'd1023;$/  localparam logic [9:0] COLUMN_LOG_LIMIT = 10'd1022;/
