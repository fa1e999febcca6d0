VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3030000 2280000 ) ;

PINS 10 ;
- pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 1140000 ) N ;
- pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3030000 1170000 ) N ;
- score_valid + NET score_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3030000 1140000 ) N ;
- clk_mem + NET clk_mem + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3030000 1160000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1500000 0 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1505000 0 ) N ;
- rst_mem_n + NET rst_mem_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1510000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1515000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1520000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1525000 0 ) N ;
END PINS

END DESIGN
