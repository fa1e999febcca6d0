# files: rxd_lane.sv rxd_solver.sv
# Sign-off's survivor 104 of release 1.2.4's draw: in lane 3, bit 2 of job_step_q inverted at the adder that counts the steps
s/^  parameter int FRAME = rxd_pkg::FRAME$/  parameter int FRAME = rxd_pkg::FRAME,\n  parameter bit MUTANT_LANE = 1'b0/
s/^      job_step_q <= job_pop ? 3'd0 : job_step_q + 3'(job_valid);$/      job_step_q <= job_pop ? 3'd0 : (job_step_q ^ (MUTANT_LANE ? 3'b100 : 3'b000)) + 3'(job_valid);/
s/^      \.FRAME (FRAME)$/      .FRAME (FRAME),\n      .MUTANT_LANE (lane == 3)/
