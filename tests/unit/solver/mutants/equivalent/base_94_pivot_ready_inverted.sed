# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 94 of release 1.2.4's draw: in lane 0, the output of context 0's pivot_ready_q flop
# inverted, so that the join and the flop's own hold both see the inverse. Equivalent under the schedule,
# which is the same for every input. The flag then toggles in every cycle without a capture, so a row
# can join the trace sum one cycle after its sum completes, but never ahead of its pivot, which is
# captured in the cycle of the row's last term or up to four cycles before it. The context's next
# row-sum write, pivot-log write, load and score write-back all come at least 30 cycles after a join,
# so a late join reads the same row sum and pivot log, and its trace sum is in place well before the
# score. An instrumented bench run at 4, 7 and 9 lanes (120- and 126-cycle frames) saw 126, 74 and 58
# joins a cycle late, and 160, 92 and 73 with a reset in mid-traffic, with every value as the model's.
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^    assign joining = row_ready_q\[c\] && pivot_ready_q\[c\];$/    assign joining = row_ready_q[c] \&\& (pivot_ready_q[c] ^ (MUTANT_LANE \&\& c == 0));/
s/^          if (writeback_capture && writeback_context == 1'(c)) begin$/          if (MUTANT_LANE \&\& c == 0) pivot_ready_q[c] <= !pivot_ready_q[c];\n&/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 0)/
