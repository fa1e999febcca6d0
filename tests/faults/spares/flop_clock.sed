# A spare flop's clock pin moves from its leaf onto a tie net
s/ ( spare_mark_sdfrbpq_1_0 CLK )//
s/( spare_mark_nand2_1_0 A )/& ( spare_mark_sdfrbpq_1_0 CLK )/
