# The first 256x64 macro of the DEF moves tenfold east
0,/RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( [0-9]* /s/\(RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \)\([0-9]*\) /\1\20 /
