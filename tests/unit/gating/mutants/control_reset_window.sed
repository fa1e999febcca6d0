# files: rxd_outer_product.sv
# Control: the outer products' pixel window is cleared in reset, so its gate closes there
s/^      pixel_load_q <= 1'b1;$/      pixel_load_q <= 1'b0;/
