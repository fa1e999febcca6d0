# ready_last_q loses its reset: it leaves the reset process and loads on every edge
s/^module rxd_input /module rxd_input_mutant /
/^      ready_last_q <= 1'b0;$/d
/^      ready_last_q <= ready_q;$/d
/^  assign push = port_valid_q & ready_last_q;$/i\
  always_ff @(posedge clk) begin\
    ready_last_q <= ready_q;\
  end\

