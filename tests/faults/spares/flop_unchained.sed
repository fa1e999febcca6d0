# A spare flop's scan input is cut, so its chain ends early
s/ ( spare_mark_sdfrbpq_1_0 SCD )//
