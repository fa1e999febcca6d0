# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 26 of release 1.2.4's draw: in lane 3, bit 1 of the second job slot's row stuck at 0.
# Equivalent under the schedule, which is the same for every input: the only job that ever waits in the
# second slot is L[5][3], and row 5 (3'b101) has bit 1 clear. An instrumented bench run saw 505, 513 and
# 523 jobs move from the second slot to the head at 4, 7 and 9 lanes (120- and 126-cycle frames), each
# of them L[5][3], and the same after a reset in mid-traffic.
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^      job_q\[0\] <= job_q\[1\];$/      job_q[0] <= job_q[1] \& ~(MUTANT_LANE ? 27'h100_0000 : 27'h0);/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 3)/
