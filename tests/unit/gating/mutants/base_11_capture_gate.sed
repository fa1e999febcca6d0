# files: rxd_column_slice.sv
# Base 11: the GATE pin of cs1's capture clock gate stuck at 1
s/^      \.enable      (capture_load_q),$/      .enable      (capture_load_q | (MACRO == 1)),/
