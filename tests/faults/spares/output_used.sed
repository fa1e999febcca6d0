# A spare gate's output joins a tie net, so it drives a load
s/( spare_mark_nand2_1_0 A )/& ( spare_mark_nor2_1_0 Y )/
