# files: rxd_lane.sv
# L' scaled with 16 fraction bits
s/^  assign lower_right = 11'(11'sd6 - lower_power);$/  assign lower_right = 11'(11'sd7 - lower_power);/
