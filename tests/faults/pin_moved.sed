# clk_core one track (0.96 um) east of its place of release 1.1
/^    - clk_core /,/ N ;$/s/\(PLACED\|FIXED\) ( 1064160 360 )/\1 ( 1065120 360 )/
