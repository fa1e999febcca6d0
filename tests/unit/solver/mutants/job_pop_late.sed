# files: rxd_lane.sv
# Job leaves the queue one step late
s/^  assign job_pop = job_valid && job_step_q == job_q\[0\]\.column;$/  assign job_pop = job_valid \&\& job_step_q == job_q[0].column + 3'd1;/
