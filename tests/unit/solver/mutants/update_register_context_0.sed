# files: rxd_lane.sv
# The update of acc[k][i] read and written in context 0's register whatever the job's context
s/^  assign update_register = inverse_register(product_context_q, inverse_entry(product_row_q, product_index_q));$/  assign update_register = inverse_register(1'b0, inverse_entry(product_row_q, product_index_q));/
