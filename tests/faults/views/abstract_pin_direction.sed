# pix_ready turned into an input
/^  PIN pix_ready$/,/^  END pix_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/
