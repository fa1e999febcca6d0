# A spare cell stands far from its island
/^ *- spare_mark_inv_1_0 /s/( [0-9]* [0-9]* )/( 100000 100000 )/
