# files: rxd_covariance.sv
# ECO 15: scan_en inverted at the test enable of the covariance former's background gate
/^  rxd_clock_gate u_background_gate ($/,/^  );$/s/^    \.test_enable (scan_en),$/    .test_enable (~scan_en),/
