# A spare cell is left PLACED, so the detailed placer may move it
/^ *- spare_mark_inv_1_0 /s/FIXED/PLACED/
