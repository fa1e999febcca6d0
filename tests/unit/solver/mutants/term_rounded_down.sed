# files: rxd_lane.sv
# Entry's log rounded down
s/^  assign term_log = ((\$signed({12'd0, log_top_q}) - 16'sd7) <<< 5) + 16'(LOG_UP\[log_below_q\]);$/  assign term_log = (($signed({12'd0, log_top_q}) - 16'sd7) <<< 5) + 16'(LOG_DOWN[log_below_q]);/
