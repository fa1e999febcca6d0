# files: rxd_lane.sv
# acc of exactly 2^6 in magnitude passes
s/^  assign update_wide = update >= 24'sh010000 || update <= -24'sh010000;$/  assign update_wide = update > 24'sh010000 || update < -24'sh010000;/
