# files: rxd_column_sum.sv
# Control: cs0 to cs8 read in a strip's first row and re-read below column zero, as cs9 does
s/^      \.command_enable  ((m == 9) ? command_enable : command_access),$/      .command_enable  (command_enable),/
