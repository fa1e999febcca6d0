# files: rxd_input.sv
# Base 90: port_valid_q is never reset; it leaves the reset process and loads on every edge
/^      port_valid_q <= 1'b0;$/d
/^      port_valid_q <= pix_valid;$/d
/^  assign push = port_valid_q & ready_last_q;$/i\
  always_ff @(posedge clk) begin\
    port_valid_q <= pix_valid;\
  end\

