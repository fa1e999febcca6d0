# The bench log's clk_core cycle count lost
/^SIGNOFF clock clk_core /d
