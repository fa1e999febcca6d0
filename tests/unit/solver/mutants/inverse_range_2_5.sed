# files: rxd_lane.sv
# acc range limit at 2^5
s/^  assign update_wide = update >= 24'sh010000 || update <= -24'sh010000;$/  assign update_wide = update >= 24'sh008000 || update <= -24'sh008000;/
