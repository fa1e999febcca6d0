# files: rxd_lane.sv
# Product reads acc[k][i] of the job's own row instead of acc[j][i]
s/^  assign operand_register = inverse_register(job_q\[0\]\.context_index, inverse_entry(job_q\[0\]\.column, job_step_q));$/  assign operand_register = inverse_register(job_q[0].context_index, inverse_entry(job_q[0].row, job_step_q));/
