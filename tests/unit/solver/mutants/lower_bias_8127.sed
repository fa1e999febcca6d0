# files: rxd_lane.sv
# Exponent bias of an L term one unit short
s/ - 15'd8128;$/ - 15'd8127;/
