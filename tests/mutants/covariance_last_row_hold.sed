# ECO 104: load_last_row_q loads in every cycle, as if at_q[LOAD_FIRST-1] were stuck at 1 for it
s/^module rxd_covariance /module rxd_covariance_mutant /
/^        load_last_row_q <= third_q.last_row;$/d
/^      load_index_q <= index_next;$/a\
      load_last_row_q <= third_q.last_row;
