# files: rxd_lane.sv rxd_solver.sv
# Base 23: in lane 0, bit 4 of the selected diagonal word stuck at 1 when A[4][4] is selected
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^        diagonal = diagonal_q\[context_q\[LATENCY-2\]\]\[i\];$/        diagonal = diagonal_q[context_q[LATENCY-2]][i] | (i == 4 \&\& MUTANT_LANE ? 13'h10 : 13'h0);/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 0)/
