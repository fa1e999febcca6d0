# files: rxd_column_sum.sv
# Control: the descriptor's gate opens a second time in each step
/^  rxd_clock_gate u_descriptor_gate ($/,/^  );$/s/^    \.enable      (at_q\[DESCRIPTOR-1\]),$/    .enable      (at_q[DESCRIPTOR-1] | at_q[DESCRIPTOR+1]),/
