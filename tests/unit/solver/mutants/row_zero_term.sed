# files: rxd_lane.sv
# A zero entry adds a term to its row
s/^  assign row_next = log_present_q ? log_add(row_base, term_units) : row_base;$/  assign row_next = log_add(row_base, term_units);/
