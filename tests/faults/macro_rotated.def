VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3030000 2280000 ) ;

COMPONENTS 19 ;
- u_line_buffer.g_slot\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 174000 2151000 ) N ;
- u_line_buffer.g_slot\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1122000 2151000 ) S ;
- u_line_buffer.g_slot\[2\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2070000 2151000 ) N ;
- u_line_buffer.g_slot\[3\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 174000 1932000 ) FS ;
- u_line_buffer.g_slot\[4\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1122000 1932000 ) FS ;
- u_line_buffer.g_slot\[5\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2070000 1932000 ) FS ;
- u_line_buffer.g_slot\[6\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 174000 1793000 ) N ;
- u_line_buffer.g_slot\[7\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1122000 1793000 ) N ;
- u_line_buffer.g_slot\[8\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2070000 1793000 ) N ;
- u_column_sum.g_wide\[6\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 174000 389000 ) FS ;
- u_column_sum.g_wide\[7\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1122000 389000 ) FS ;
- u_column_sum.g_wide\[8\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2070000 389000 ) FS ;
- u_column_sum.g_wide\[3\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 174000 250000 ) N ;
- u_column_sum.g_wide\[4\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1122000 250000 ) N ;
- u_column_sum.g_wide\[5\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2070000 250000 ) N ;
- u_column_sum.g_wide\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 12000 11000 ) FS ;
- u_column_sum.g_wide\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 900000 11000 ) FS ;
- u_column_sum.u_narrow.u_sram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1790000 11000 ) FS ;
- u_column_sum.g_wide\[2\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2230000 11000 ) FS ;
END COMPONENTS

END DESIGN
