# files: rxd_lane.sv
# Product reads acc[k][i] of the job's own row instead of acc[j][i]
s/^      step_inverse_q <= inverse_q\[job_q\[0\]\.context_index\]\[inverse_entry(job_q\[0\]\.column, job_step_q)\];$/      step_inverse_q <= inverse_q[job_q[0].context_index][inverse_entry(job_q[0].row, job_step_q)];/
