# ECO 107: load_first_strip_q inverted on its hold path
s/^module rxd_covariance /module rxd_covariance_mutant /
/^        load_first_strip_q <= third_q.first_strip;$/a\
      end else begin\
        load_first_strip_q <= ~load_first_strip_q;
