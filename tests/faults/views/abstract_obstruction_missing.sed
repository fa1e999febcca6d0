# Metal4 left open: its obstruction and the rectangle below it removed
/^  OBS$/,/^  END$/{
/LAYER Metal4 ;/{
N
d
}
}
