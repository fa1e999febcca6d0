# files: rxd_lane.sv
# Term weighted by the row's w[k] instead of the column's w[i]
s/^  assign term_units = 16'(term_log <<< 1) + weight_log(diagonal_entry(diagonal_q, log_context_q, log_index_q));$/  assign term_units = 16'(term_log <<< 1) + weight_log(diagonal_entry(diagonal_q, log_context_q, log_row_q));/
