# Control: load_first_strip_q loads the last-row bit, which the lanes do see
s/^module rxd_covariance /module rxd_covariance_mutant /
s/^        load_first_strip_q <= third_q.first_strip;$/        load_first_strip_q <= third_q.last_row;/
