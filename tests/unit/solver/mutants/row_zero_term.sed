# files: rxd_lane.sv
# A zero entry adds a term to its row
s/^  assign row_next = sum_present_q ? log_add(row_base, sum_units_q) : row_base;$/  assign row_next = log_add(row_base, sum_units_q);/
