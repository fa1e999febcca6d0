# files: rxd_lane.sv
# L' scaled with 13 fraction bits
s/^  assign lower_right = 11'(11'sd9 - lower_power);$/  assign lower_right = 11'(11'sd10 - lower_power);/
