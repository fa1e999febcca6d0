# Spare cell of each gate and flop of the ECO's modules, written by the ECO stage
# (flow/eco_spares.tcl with ECO_SPARE_ASSIGN, make eco-spare-assign) from the
# modules mapped onto the spare types and the base's free spares.
# Module path, the module netlist's cell, the spare instance.
u_column_sum.u_cs[9].g_narrow.u_flag_column capture_q[3]$_DFF_P_ spare_x05y00_sdfrbpq_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column capture_q[2]$_DFF_P_ spare_x05y00_sdfrbpq_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column capture_q[0]$_DFF_P_ spare_column_sdfrbpq_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column capture_q[1]$_DFF_P_ spare_column_sdfrbpq_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column count_q[0]$_DFFE_PP_ spare_column_sdfrbpq_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column count_q[1]$_DFFE_PP_ spare_column_sdfrbpq_1_3
u_column_sum.u_cs[9].g_narrow.u_flag_column count_q[2]$_DFFE_PP_ spare_column_sdfrbpq_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column count_q[3]$_DFFE_PP_ spare_column_sdfrbpq_1_5
u_column_sum.u_cs[9].g_narrow.u_flag_column count_q[4]$_DFFE_PP_ spare_column_sdfrbpq_1_6
u_column_sum.u_cs[9].g_narrow.u_flag_column arriving_q$_DFFE_PP_ spare_column_sdfrbpq_1_7
u_column_sum.u_cs[9].g_narrow.u_flag_column leaving_q$_DFFE_PP_ spare_column_sdfrbpq_1_8
u_column_sum.u_cs[9].g_narrow.u_flag_column _056_ spare_column_inv_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _059_ spare_column_inv_1_5
u_column_sum.u_cs[9].g_narrow.u_flag_column _062_ spare_column_inv_1_6
u_column_sum.u_cs[9].g_narrow.u_flag_column _072_ spare_column_inv_1_7
u_column_sum.u_cs[9].g_narrow.u_flag_column _074_ spare_column_inv_1_8
u_column_sum.u_cs[9].g_narrow.u_flag_column _076_ spare_column_inv_1_9
u_column_sum.u_cs[9].g_narrow.u_flag_column _079_ spare_column_inv_1_10
u_column_sum.u_cs[9].g_narrow.u_flag_column _083_ spare_column_inv_1_11
u_column_sum.u_cs[9].g_narrow.u_flag_column _086_ spare_column_inv_1_12
u_column_sum.u_cs[9].g_narrow.u_flag_column _057_ spare_column_nor2_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _063_ spare_column_nor2_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _068_ spare_column_nor2_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column _071_ spare_column_nor2_1_3
u_column_sum.u_cs[9].g_narrow.u_flag_column _073_ spare_column_nor2_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _080_ spare_column_nor2_1_5
u_column_sum.u_cs[9].g_narrow.u_flag_column _087_ spare_column_nor2_1_6
u_column_sum.u_cs[9].g_narrow.u_flag_column _090_ spare_column_nor2_1_7
u_column_sum.u_cs[9].g_narrow.u_flag_column _091_ spare_column_nor2_1_8
u_column_sum.u_cs[9].g_narrow.u_flag_column _093_ spare_column_nor2_1_9
u_column_sum.u_cs[9].g_narrow.u_flag_column _058_ spare_column_a21oi_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _064_ spare_column_a21oi_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _069_ spare_column_a21oi_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column _075_ spare_column_a21oi_1_3
u_column_sum.u_cs[9].g_narrow.u_flag_column _081_ spare_column_a21oi_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _082_ spare_column_a21oi_1_5
u_column_sum.u_cs[9].g_narrow.u_flag_column _088_ spare_column_a21oi_1_6
u_column_sum.u_cs[9].g_narrow.u_flag_column _089_ spare_column_a21oi_1_7
u_column_sum.u_cs[9].g_narrow.u_flag_column _094_ spare_column_a21oi_1_8
u_column_sum.u_cs[9].g_narrow.u_flag_column _060_ spare_column_nand2_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _066_ spare_column_nand2_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _077_ spare_column_nand2_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column _084_ spare_column_nand2_1_3
u_column_sum.u_cs[9].g_narrow.u_flag_column _095_ spare_column_nand2_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _097_ spare_column_nand2_1_5
u_column_sum.u_cs[9].g_narrow.u_flag_column _061_ spare_column_xor2_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _067_ spare_column_xor2_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _070_ spare_column_xor2_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column _078_ spare_column_xor2_1_3
u_column_sum.u_cs[9].g_narrow.u_flag_column _085_ spare_column_xor2_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _100_ spare_column_xor2_1_5
u_column_sum.u_cs[9].g_narrow.u_flag_column _103_ spare_column_xor2_1_6
u_column_sum.u_cs[9].g_narrow.u_flag_column _106_ spare_column_xor2_1_7
u_column_sum.u_cs[9].g_narrow.u_flag_column _065_ spare_column_xnor2_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _092_ spare_column_xnor2_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _096_ spare_column_xnor2_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column _098_ spare_column_o21ai_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _102_ spare_column_o21ai_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _104_ spare_column_o21ai_1_2
u_column_sum.u_cs[9].g_narrow.u_flag_column _107_ spare_column_o21ai_1_3
u_column_sum.u_cs[9].g_narrow.u_flag_column _109_ spare_column_o21ai_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _099_ spare_column_mux2_1_0
u_column_sum.u_cs[9].g_narrow.u_flag_column _101_ spare_column_mux2_1_1
u_column_sum.u_cs[9].g_narrow.u_flag_column _105_ spare_column_mux2_1_4
u_column_sum.u_cs[9].g_narrow.u_flag_column _108_ spare_column_mux2_1_5
u_covariance.u_flag_window box_q[0]$_DFFE_PP_ spare_mark_sdfrbpq_1_0
u_covariance.u_flag_window box_q[1]$_DFFE_PP_ spare_mark_sdfrbpq_1_1
u_covariance.u_flag_window box_q[2]$_DFFE_PP_ spare_mark_sdfrbpq_1_2
u_covariance.u_flag_window box_q[3]$_DFFE_PP_ spare_mark_sdfrbpq_1_3
u_covariance.u_flag_window box_q[4]$_DFFE_PP_ spare_mark_sdfrbpq_1_4
u_covariance.u_flag_window box_q[5]$_DFFE_PP_ spare_mark_sdfrbpq_1_5
u_covariance.u_flag_window box_q[6]$_DFFE_PP_ spare_mark_sdfrbpq_1_6
u_covariance.u_flag_window window_flag_q$_DFFE_PP_ spare_mark_sdfrbpq_1_7
u_covariance.u_flag_window _058_ spare_mark_inv_1_0
u_covariance.u_flag_window _062_ spare_mark_inv_1_1
u_covariance.u_flag_window _064_ spare_mark_inv_1_2
u_covariance.u_flag_window _066_ spare_mark_inv_1_3
u_covariance.u_flag_window _079_ spare_mark_inv_1_4
u_covariance.u_flag_window _080_ spare_mark_inv_1_7
u_covariance.u_flag_window _083_ spare_mark_inv_1_8
u_covariance.u_flag_window _111_ spare_mark_inv_1_9
u_covariance.u_flag_window _059_ spare_mark_nand2_1_0
u_covariance.u_flag_window _061_ spare_mark_nand2_1_1
u_covariance.u_flag_window _063_ spare_mark_nand2_1_2
u_covariance.u_flag_window _065_ spare_mark_nand2_1_3
u_covariance.u_flag_window _067_ spare_mark_nand2_1_4
u_covariance.u_flag_window _071_ spare_mark_nand2_1_5
u_covariance.u_flag_window _076_ spare_mark_nand2_1_6
u_covariance.u_flag_window _077_ spare_mark_nand2_1_7
u_covariance.u_flag_window _084_ spare_mark_nand2_1_8
u_covariance.u_flag_window _086_ spare_mark_nand2_1_9
u_covariance.u_flag_window _090_ spare_mark_nand2_1_10
u_covariance.u_flag_window _100_ spare_mark_nand2_1_11
u_covariance.u_flag_window _106_ spare_mark_nand2_1_12
u_covariance.u_flag_window _107_ spare_mark_nand2_1_13
u_covariance.u_flag_window _112_ spare_mark_nand2_1_14
u_covariance.u_flag_window _060_ spare_mark_xnor2_1_0
u_covariance.u_flag_window _093_ spare_mark_xnor2_1_1
u_covariance.u_flag_window _094_ spare_mark_xnor2_1_2
u_covariance.u_flag_window _097_ spare_mark_xnor2_1_3
u_covariance.u_flag_window _103_ spare_mark_xnor2_1_4
u_covariance.u_flag_window _105_ spare_mark_xnor2_1_5
u_covariance.u_flag_window _068_ spare_mark_xor2_1_0
u_covariance.u_flag_window _078_ spare_mark_xor2_1_1
u_covariance.u_flag_window _096_ spare_mark_xor2_1_2
u_covariance.u_flag_window _108_ spare_mark_xor2_1_3
u_covariance.u_flag_window _069_ spare_mark_nor2_1_0
u_covariance.u_flag_window _072_ spare_mark_nor2_1_1
u_covariance.u_flag_window _073_ spare_mark_nor2_1_2
u_covariance.u_flag_window _081_ spare_mark_nor2_1_3
u_covariance.u_flag_window _088_ spare_mark_nor2_1_4
u_covariance.u_flag_window _089_ spare_mark_nor2_1_5
u_covariance.u_flag_window _110_ spare_mark_nor2_1_6
u_covariance.u_flag_window _070_ spare_mark_a21oi_1_0
u_covariance.u_flag_window _074_ spare_mark_a21oi_1_1
u_covariance.u_flag_window _082_ spare_mark_a21oi_1_2
u_covariance.u_flag_window _091_ spare_mark_a21oi_1_3
u_covariance.u_flag_window _102_ spare_mark_a21oi_1_4
u_covariance.u_flag_window _075_ spare_mark_o21ai_1_0
u_covariance.u_flag_window _085_ spare_mark_o21ai_1_1
u_covariance.u_flag_window _087_ spare_mark_o21ai_1_2
u_covariance.u_flag_window _101_ spare_mark_o21ai_1_3
u_covariance.u_flag_window _113_ spare_mark_o21ai_1_4
u_covariance.u_flag_window _114_ spare_mark_o21ai_1_7
u_covariance.u_flag_window _092_ spare_mark_mux2_1_1
u_covariance.u_flag_window _095_ spare_mark_mux2_1_2
u_covariance.u_flag_window _098_ spare_mark_mux2_1_3
u_covariance.u_flag_window _099_ spare_mark_mux2_1_4
u_covariance.u_flag_window _104_ spare_mark_mux2_1_6
u_covariance.u_flag_window _109_ spare_mark_mux2_1_8
