# ECO revision's finished layout: the spliced DEF of the metal-only change,
# read into a database, timed on extracted wires and checked as the base's
# finish stage checks its layout; then its netlist and GDS

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/layout_checks.tcl
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_scenes.tcl
global_connect

# Timing into reports/eco, where the layout check reads it for every build
set finish_reports $report_dir
set report_dir [file dirname $finish_reports]/eco
file mkdir $report_dir
file delete $report_dir/timing.rpt
extracted_timing "after detailed route, extracted wires" eco.spef
set report_dir $finish_reports
write_layout_checks $report_dir

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $build_dir/finish.odb
write_def $build_dir/final.def
order_def_wires $build_dir/final.def $report_dir/def_wire_order.rpt
write_verilog -remove_cells $filler_cells $build_dir/final.v
write_layout_gds $build_dir/final.def $build_dir/final.gds $design_top
