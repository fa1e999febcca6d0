# pix_valid's pin shape 100 um from where the layout has it
/^  PIN pix_valid$/,/^  END pix_valid$/s/RECT .*;/RECT  0 100 0.72 100.2 ;/
