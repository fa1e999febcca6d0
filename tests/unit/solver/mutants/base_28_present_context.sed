# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 28 of release 1.2.3's draw: in lane 3, lower_context_q stuck at 1 where it selects the context whose column_present_q a term updates
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^        end else if (lower_step_q \&\& lower_context_q == 1'(c)) begin$/        end else if (lower_step_q \&\& (lower_context_q || MUTANT_LANE) == 1'(c)) begin/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 3)/
