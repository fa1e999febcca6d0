# Every resistance half as large again
s/^\*R_UNIT 1 OHM$/*R_UNIT 1.5 OHM/
