# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 94 of release 1.2.4's draw: in lane 0, the output of context 0's pivot_ready_q flop
# inverted, so that the join and the flop's own hold both see the inverse. The flag then toggles in every
# cycle without a capture, so a row can join the trace sum a cycle after its row and its pivot are in; the
# values stay the model's, since the context's next row-sum and pivot-log writes come at least 30 cycles
# later, but the bench's check that each row joins in the cycle after both are in kills it.
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^    assign joining = row_ready_q\[c\] && pivot_ready_q\[c\];$/    assign joining = row_ready_q[c] \&\& (pivot_ready_q[c] ^ (MUTANT_LANE \&\& c == 0));/
s/^          if (writeback_capture && writeback_context == 1'(c)) begin$/          if (MUTANT_LANE \&\& c == 0) pivot_ready_q[c] <= !pivot_ready_q[c];\n&/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 0)/
