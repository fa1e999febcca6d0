# Sign-off's power figure lost
0,/^  "power_mw": [0-9.]*,$/{//d}
