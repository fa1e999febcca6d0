# Finishing stage

source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/route.odb
set block [ord::get_db_block]

# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b)
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# Router's own check of the final wiring
drt::check_drc -output_file $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

write_db $build_dir/finish.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# GDS: the kit's layouts of every cell and macro in place of their LEF views
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_layouts [list $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach lef $::env(MACRO_LEFS) {
  lappend cell_layouts $kit/libs.ref/sg13g2_sram/gds/[file rootname [file tail $lef]].gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/merge_gds.py \
  --def $build_dir/final.def --top $design_top \
  --lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) \
  --gds {*}$cell_layouts --map $kit/libs.tech/klayout/tech/sg13g2.map \
  --out $build_dir/final.gds >@ stdout 2>@ stderr
