# Placement stage: global placement, scan stitch, repair, detailed placement

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Spare islands, held in place from here on
if {$spares} {
  source $::env(FLOW_DIR)/spares.tcl
}

# Chains follow the cells' places
source $::env(FLOW_DIR)/scan_stitch.tcl

# A buffer at every signal port, the scan outputs too, so that no port
# meets the logic itself; the clock ports get the trees' roots
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -case_ports

# ECO reserve beside the mark register; detailed placement clears it. With
# spares the mark island stands there instead.
if {!$spares} {
  set mark_cells [get_cells $eco_mark_register]
  if {[llength $mark_cells] != 1} {
    error "place: $eco_mark_register matches [llength $mark_cells] cells, not one"
  }
  set mark [$block findInst [get_full_name $mark_cells]]
  set mark_box [$mark getBBox]
  set side [expr {sqrt($eco_reserve_area)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set reserve_x0 [expr {[$mark_box xMax] / double($dbu) + $site_width}]
  set reserve_y0 [expr {([$mark_box yMin] + [$mark_box yMax]) / 2.0 / $dbu - $side / 2}]
  create_blockage -region [list $reserve_x0 $reserve_y0 [expr {$reserve_x0 + $side}] [expr {$reserve_y0 + $side}]]
}

detailed_placement

# Annealing for wire length, timing and room for routes
improve_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# Supply pins of the cells added since the grid: buffers, lockup latch, ties
global_connect

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Timing at the slow corner, ideal clocks, before the clock tree
estimate_parasitics -placement
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
source $::env(FLOW_DIR)/timing_report.tcl
report_design_area > $report_dir/area.rpt

# Early static drop, at the slow corner with the timer's default activity
report_power > $report_dir/power.rpt
analyze_power_grid -net VDD -fed_at_ports
analyze_power_grid -net VSS -fed_at_ports

# Congestion, by a global route with the router's layer adjustments; the
# databases above are written before it, so its routes are not kept
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
