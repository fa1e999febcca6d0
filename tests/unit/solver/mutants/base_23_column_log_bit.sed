# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 23 of release 1.2.3's draw: in lane 1, bit 3 of context 0's column log stuck at 1 where the next column log is formed
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^  assign column_log_total = 11'(column_log_q\[column_done_context_q\]) + 11'(column_done_log\[10:0\]);$/  assign column_log_total = 11'(column_log_q[column_done_context_q] | (MUTANT_LANE \&\& !column_done_context_q ? 10'h8 : 10'h0)) + 11'(column_done_log[10:0]);/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 1)/
