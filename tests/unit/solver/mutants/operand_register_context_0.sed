# files: rxd_lane.sv
# The step's operand acc[j][i] read from context 0's register whatever the job's context
s/^  assign operand_register = inverse_register(job_q\[0\]\.context_index, inverse_entry(job_q\[0\]\.column, job_step_q));$/  assign operand_register = inverse_register(1'b0, inverse_entry(job_q[0].column, job_step_q));/
