# The parasitics of net *3 (clk_core in the name map) lost
/^\*D_NET \*3 /,/^\*END/d
