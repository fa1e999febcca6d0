# files: rxd_lane.sv
# Entry's log rounded down
s/^  assign term_log = ((\$signed({11'd0, term_top}) - 16'sd10) <<< 5) + 16'(LOG_UP\[term_shifted\[4:0\]\]);$/  assign term_log = (($signed({11'd0, term_top}) - 16'sd10) <<< 5) + 16'(LOG_DOWN[term_shifted[4:0]]);/
