# files: rxd_lane.sv
# Term takes X[k][i] where it takes its square
s/^  assign term_units = 16'(term_log <<< 1) + weight_log(diagonal_entry(diagonal_q, log_context_q, log_index_q));$/  assign term_units = term_log + weight_log(diagonal_entry(diagonal_q, log_context_q, log_index_q));/
