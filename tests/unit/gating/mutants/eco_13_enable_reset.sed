# files: rxd_column_slice.sv
# ECO 13: enable_q of cs3 is never reset; it loads on every edge, reset or not
s/^      enable_q <= 1'b0;$/      enable_reset_q <= 1'b0;/
s/^      enable_q <= command_enable;$/      enable_reset_q <= command_enable;/
/^  \/\/ The command address changes only in the cycles that address_load marks$/i\
  logic enable_reset_q;\
  logic enable_free_q;\
\
  always_ff @(posedge clk) begin\
    enable_free_q <= command_enable;\
  end\
\
  assign enable_q = (MACRO == 3) ? enable_free_q : enable_reset_q;\

