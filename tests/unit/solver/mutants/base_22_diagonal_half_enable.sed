# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 22 of release 1.2.3's draw: in lane 2, diagonal_half_q never loaded, its enable stuck at 0
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^      diagonal_half_q <= 13'((diagonal_log + 14'd1) >> 1);$/      if (!MUTANT_LANE || lower_q[LATENCY-2]) diagonal_half_q <= 13'((diagonal_log + 14'd1) >> 1);/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 2)/
