# The first clock leaf buffer of the DEF moves tenfold east
0,/^ *- clkbuf_leaf_[^ ]* sg13g2_buf_[^ ]* .*PLACED ( [0-9]* /s/^\( *- clkbuf_leaf_[^ ]* sg13g2_buf_[^ ]* .*PLACED ( \)\([0-9]*\) /\1\20 /
