# files: rxd_lane.sv rxd_solver.sv
# Sign-off's control survivor 96 of release 1.2.3's draw: in lane 0, 'column_present_q[lower_context_q]' stuck at 1 where a finished column's presence is taken
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^      column_done_present_q <= column_present_q\[lower_context_q\] || lower_add_q;$/      column_done_present_q <= column_present_q[lower_context_q] || MUTANT_LANE || lower_add_q;/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 0)/
