# files: rxd_lane.sv
# New job written behind the queue's count before the head leaves
s/^      job_q\[job_count_q - 2'(job_pop)\] <= '{writeback_context, lower_row_q, lower_column_q, lower_value};$/      job_q[job_count_q] <= '{writeback_context, lower_row_q, lower_column_q, lower_value};/
