# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 90 of release 1.2.4's draw: in lane 0, the register select of inverse register 6's clock gate stuck at 0
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^      \.enable      (product_valid_q && update_register == 5'(r)),$/      .enable      (product_valid_q \&\& (MUTANT_LANE \&\& r == 6 ? 1'b0 : update_register == 5'(r))),/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 0)/
