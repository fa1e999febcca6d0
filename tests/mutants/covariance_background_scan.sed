# ECO 10: the background clock gate's test pin takes the inverted scan enable, so the gate is always open in function mode
/^  rxd_clock_gate u_background_gate ($/,/^  );$/s/^    \.test_enable (scan_en),$/    .test_enable (~scan_en),/
