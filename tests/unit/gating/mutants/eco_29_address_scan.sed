# files: rxd_column_slice.sv
# ECO 29: scan_en stuck at 0 at the test enable of cs8's address gate
/^  rxd_clock_gate u_address_gate ($/,/^  );$/s/^    \.test_enable (scan_en),$/    .test_enable ((MACRO == 8) ? 1'b0 : scan_en),/
