# files: rxd_column_slice.sv
# ECO 95: capture_load_q of cs1 stuck at 1, so its capture gate opens in every cycle
s/^      \.enable      (capture_load_q),$/      .enable      ((MACRO == 1) ? 1'b1 : capture_load_q),/
