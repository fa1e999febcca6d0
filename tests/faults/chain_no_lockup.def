VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3030000 2280000 ) ;

ROW ROW_0 CoreSite 10080 10080 N DO 6270 BY 598 STEP 480 3780 ;

COMPONENTS 17 ;
- chain0_first sg13g2_sdfrbpq_1 + PLACED ( 1400160 1098720 ) N ;
- chain0_buffer sg13g2_buf_1 + PLACED ( 1400160 1102500 ) FS ;
- chain0_last sg13g2_sdfrbpq_1 + PLACED ( 1400160 1106280 ) N ;
- chain1_first sg13g2_sdfrbpq_1 + PLACED ( 1420320 1098720 ) N ;
- chain1_last sg13g2_sdfrbpq_1 + PLACED ( 1420320 1106280 ) N ;
- chain2_first sg13g2_sdfrbpq_1 + PLACED ( 1440480 1098720 ) N ;
- chain2_last sg13g2_sdfrbpq_1 + PLACED ( 1440480 1106280 ) N ;
- chain3_first sg13g2_sdfrbpq_1 + PLACED ( 1460160 1098720 ) N ;
- chain3_last sg13g2_sdfrbpq_1 + PLACED ( 1460160 1106280 ) N ;
- chain4_first sg13g2_sdfrbpq_1 + PLACED ( 1480320 1098720 ) N ;
- chain4_last sg13g2_sdfrbpq_1 + PLACED ( 1480320 1106280 ) N ;
- chain5_first sg13g2_sdfrbpq_1 + PLACED ( 1500480 1098720 ) N ;
- chain5_last sg13g2_sdfrbpq_1 + PLACED ( 1500480 1106280 ) N ;
- chain6_first sg13g2_sdfrbpq_1 + PLACED ( 1520160 1098720 ) N ;
- chain6_last sg13g2_sdfrbpq_1 + PLACED ( 1520160 1106280 ) N ;
- chain7_first sg13g2_sdfrbpq_1 + PLACED ( 2800320 1098720 ) N ;
- chain7_last sg13g2_sdfrbpq_1 + PLACED ( 2800320 1106280 ) N ;
END COMPONENTS

PINS 19 ;
- clk_mem + NET clk_mem + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3030000 1160000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1500000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1515000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1525000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1530000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1535000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1540000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1545000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1550000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1555000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1560000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1565000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1570000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1575000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1580000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1585000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1590000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1595000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1600000 0 ) N ;
END PINS

NETS 28 ;
- clk_core ( PIN clk_core ) ( chain0_first CLK ) ( chain0_last CLK ) ( chain1_first CLK ) ( chain1_last CLK )
  ( chain2_first CLK ) ( chain2_last CLK ) ( chain3_first CLK ) ( chain3_last CLK ) ( chain4_first CLK )
  ( chain4_last CLK ) ( chain5_first CLK ) ( chain5_last CLK ) ( chain6_first CLK ) ( chain6_last CLK )
  ( chain7_last CLK ) + USE CLOCK ;
- clk_mem ( PIN clk_mem ) ( chain7_first CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( chain0_first SCE ) ( chain0_last SCE ) ( chain7_first SCE ) ( chain7_last SCE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_first SCD ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_first SCD ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_first SCD ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_first SCD ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_first SCD ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_first SCD ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_first SCD ) + USE SIGNAL ;
- chain0_first_q ( chain0_first Q ) ( chain0_buffer A ) + USE SIGNAL ;
- chain0_buffer_x ( chain0_buffer X ) ( chain0_last SCD ) + USE SIGNAL ;
- chain1_first_q ( chain1_first Q ) ( chain1_last SCD ) + USE SIGNAL ;
- chain2_first_q ( chain2_first Q ) ( chain2_last SCD ) + USE SIGNAL ;
- chain3_first_q ( chain3_first Q ) ( chain3_last SCD ) + USE SIGNAL ;
- chain4_first_q ( chain4_first Q ) ( chain4_last SCD ) + USE SIGNAL ;
- chain5_first_q ( chain5_first Q ) ( chain5_last SCD ) + USE SIGNAL ;
- chain6_first_q ( chain6_first Q ) ( chain6_last SCD ) + USE SIGNAL ;
- chain7_first_q ( chain7_first Q ) ( chain7_last SCD ) + USE SIGNAL ;
- scan_out[0] ( chain0_last Q ) ( PIN scan_out[0] ) + USE SIGNAL
  + ROUTED Metal2 ( 1400400 1106500 ) ( 1400400 1000000 ) NEW Metal3 ( 1400400 1000000 ) ( 1565000 1000000 ) ;
- scan_out[1] ( chain1_last Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_out[2] ( chain2_last Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_out[3] ( chain3_last Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_out[4] ( chain4_last Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_out[5] ( chain5_last Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_out[6] ( chain6_last Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_out[7] ( chain7_last Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS

END DESIGN
