# files: rxd_lane.sv
# Control: each lane's load gate stays open for one cycle after its own load
/^  rxd_clock_gate u_load_gate ($/,/^  );$/s/^    \.enable      (load_valid),$/    .enable      (load_valid || load_valid_q),/
