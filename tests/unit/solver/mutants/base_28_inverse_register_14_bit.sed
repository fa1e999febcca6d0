# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 28 of release 1.2.4's draw: in lane 3, bit 9 of inverse register 14 (acc[5][4]) stuck at 1
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^    assign inverse_q\[r\] = entry_q;$/    assign inverse_q[r] = entry_q | (MUTANT_LANE \&\& r == 14 ? 14'h200 : 14'h0);/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 3)/
