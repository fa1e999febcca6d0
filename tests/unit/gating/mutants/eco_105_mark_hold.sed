# files: rxd_covariance.sv
# ECO 105: mark_q stuck at 1 on the hold side of mark_base
s/^  assign mark_base = at_q\[LOAD_FIRST-1\] ? (third_q.score & centre_q\[FLAG_BIT\]) : mark_q;$/  assign mark_base = at_q[LOAD_FIRST-1] ? (third_q.score \& centre_q[FLAG_BIT]) : 1'b1;/
