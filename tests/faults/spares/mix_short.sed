# One XOR2 of the mark island is taken out, with its connections
/^ *- spare_mark_xor2_1_0 /d
s/ ( spare_mark_xor2_1_0 [A-Z0-9_]* )//g
