# port_valid_q loses its reset: it leaves the reset process and loads on every edge
s/^module rxd_input /module rxd_input_mutant /
/^      port_valid_q <= 1'b0;$/d
/^      port_valid_q <= pix_valid;$/d
/^  assign push = port_valid_q & ready_last_q;$/i\
  always_ff @(posedge clk) begin\
    port_valid_q <= pix_valid;\
  end\

