# files: rxd_lane.sv
# Conditioning test fails at the limit itself
s/^\(                         + \$signed({5'd0, column_log_q\[writeback_context\]})\) > CONDITION_LIMIT;$/\1 >= CONDITION_LIMIT;/
