# files: rxd_lane.sv
# Both contexts keep acc[4][0] in register 15
s/^    if (context_index && entry == 4'd6) begin$/    if (entry == 4'd6) begin/
