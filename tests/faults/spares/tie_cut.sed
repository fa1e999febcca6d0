# One spare input leaves its tie net and floats
s/ ( spare_mark_nand2_1_0 A )//
