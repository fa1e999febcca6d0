# TopMetal2, which the chip owns, blocked over a corner of the block
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  0 0 100 100 ;
