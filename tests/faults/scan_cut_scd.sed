# The first scan data input of the netlist is cut and tied to 0
0,/\.SCD *([^)]*)/s//.SCD(1'b0)/
