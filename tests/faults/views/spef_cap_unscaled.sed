# Every capacitance back at nominal, as if the corner's scaling were lost
s/^\*C_UNIT 1 PF$/*C_UNIT 0.892857 PF/
