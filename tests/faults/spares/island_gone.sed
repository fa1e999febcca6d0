# Four regular islands in the middle of the centre are taken out whole,
# which leaves a hole of two pitches square
/^ *- spare_x0[56]y0[45]_/d
s/ ( spare_x0[56]y0[45]_[a-z0-9_]* [A-Z0-9_]* )//g
