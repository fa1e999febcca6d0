# The first reset pin of the netlist, a scan flop's or the lockup latch's, is held low
0,/\.RESET_B *([^)]*)/s//.RESET_B(1'b0)/
