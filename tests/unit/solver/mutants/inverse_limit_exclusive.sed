# files: rxd_lane.sv
# acc of exactly 2^6 in magnitude passes
s/^  assign update_wide = update >= 22'sh002000 || update <= -22'sh002000;$/  assign update_wide = update > 22'sh002000 || update < -22'sh002000;/
