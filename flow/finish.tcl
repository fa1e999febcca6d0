# Finishing stage

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/layout_checks.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_scenes.tcl

# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b)
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect

write_layout_checks $report_dir

write_db $build_dir/finish.odb
write_def $build_dir/final.def
order_def_wires $build_dir/final.def $report_dir/def_wire_order.rpt
write_verilog -remove_cells $filler_cells $build_dir/final.v

write_layout_gds $build_dir/final.def $build_dir/final.gds $design_top
