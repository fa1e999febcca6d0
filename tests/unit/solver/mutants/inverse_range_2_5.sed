# files: rxd_lane.sv
# acc range limit at 2^5
s/^  assign update_wide = update >= 22'sh002000 || update <= -22'sh002000;$/  assign update_wide = update >= 22'sh001000 || update <= -22'sh001000;/
