# files: rxd_lane.sv
# L scaled by 2^(e[k] - e[j])
s/^      lower_shift_q <= 9'(half_exponent(diagonal\[12:5\])) - 9'(half_exponent(row_diagonal\[12:5\]));$/      lower_shift_q <= 9'(half_exponent(row_diagonal[12:5])) - 9'(half_exponent(diagonal[12:5]));/
