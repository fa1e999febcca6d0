# files: rxd_column_sum.sv
# ECO 101: at_q[COLUMN_REREAD-2] inverted in the address load of cs0
s/^      \.address_load    (address_load),$/      .address_load    ((m == 0) ? (at_q[DESCRIPTOR-1] | at_q[COLUMN_REREAD-3] | ~at_q[COLUMN_REREAD-2]) : address_load),/
