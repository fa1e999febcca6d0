# Control: skid_count_q loses its reset, which a reset in mid-traffic shows at pix_ready
s/^module rxd_input /module rxd_input_mutant /
/^      skid_count_q <= '0;$/d
/^      skid_count_q <= next_count;$/d
/^  assign kept_count = skid_count_q - {1'b0, pop};$/i\
  always_ff @(posedge clk) begin\
    skid_count_q <= next_count;\
  end\

