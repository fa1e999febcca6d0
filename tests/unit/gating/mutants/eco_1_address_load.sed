# files: rxd_column_sum.sv
# ECO 1: at_q[DESCRIPTOR-1] stuck at 1 in the address load of cs0
s/^      \.address_load    (address_load),$/      .address_load    ((m == 0) ? (1'b1 | at_q[COLUMN_REREAD-3] | at_q[COLUMN_REREAD-2]) : address_load),/
