# ECO stage on the routed database: the last timing misses on extracted
# wires are repaired with the cells already there held in place, and only
# the nets that the repair touched are routed again.

source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/route.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_scenes.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# Timing on the routing stage's extracted wires
set route_reports [file join [file dirname $report_dir] route]
read_spef $route_reports/route.spef
file delete $report_dir/timing.rpt
scene_timing "routed, extracted wires" $report_dir/timing.rpt

# Cells and wires before the repair
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before $inst
  }
}
set cells_before [llength [$block getInsts]]

# Repair with every placed cell locked, so that legalising moves only the
# new buffers; the nets that the repair touches get new routes
foreach inst $placed_before {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -setup -setup_margin [expr {$spares ? $spare_setup_margin : $eco_setup_margin}]
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
foreach inst $placed_before {
  $inst setPlacementStatus PLACED
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# Detailed route of what the repair changed
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

set violations [detailed_route_num_drvs]
set drc_summary [open $report_dir/route_summary.rpt w]
puts $drc_summary "detailed route violations: $violations"
puts $drc_summary "cells added by the repair: $cells_added"
close $drc_summary
check_antennas -report_file $report_dir/antenna.rpt

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# Timing on the extracted wires after the repair
extracted_timing "after detailed route, extracted wires" eco.spef
