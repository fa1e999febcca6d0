# files: rxd_lane.sv
# Job queued with the other context
s/^      job_q\[job_count_q - 2'(job_pop)\] <= '{writeback_context, lower_row_q, lower_column_q, lower_value};$/      job_q[job_count_q - 2'(job_pop)] <= '{!writeback_context, lower_row_q, lower_column_q, lower_value};/
