# files: rxd_lane.sv
# Row sum not restarted at the row's first entry
s/^  assign row_base = log_index_q == 3'd0 ? weight_log(diagonal_entry(diagonal_q, log_context_q, log_row_q))$/  assign row_base = 1'b0 ? weight_log(diagonal_entry(diagonal_q, log_context_q, log_row_q))/
