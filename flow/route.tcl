# Routing stage

source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/cts.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_scenes.tcl
set_dont_use $place_dont_use

# Signal layers, and the share of each held back for the detailed router:
# the same as the placement's congestion check
set_routing_layers -signal $signal_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# Non-default rule of the clock nets above the leaves. The tree is built
# without rules and repaired in the clock tree stage, where the tree's own
# rules had stopped the repair (ODB-0445), so the rule is given here, before
# any net is routed.
source $::env(FLOW_DIR)/clock_ndr.tcl
assign_clock_rule $block $report_dir/clock_ndr.rpt

# Global route. Every gcell edge over its adjusted capacity is listed in the
# congestion report, and detailed routing starts only when there is none.
# The router writes the report only when some edge is over, but it keeps a
# route's markers in the database and writes them again after a later route
# that left no edge over. So before each route the report is deleted and the
# markers cleared, and a route that ends without a report left no edge over.
proc clear_congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc require_no_overflow {title} {
  global report_dir
  set edges 0
  set tracks 0
  if {[file exists $report_dir/congestion.rpt]} {
    set report [open $report_dir/congestion.rpt]
    while {[gets $report line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        incr tracks $over
      }
    }
    close $report
    if {$edges == 0} {
      error "route: $title wrote a congestion report with no edge that could be read"
    }
  }
  set summary [open $report_dir/overflow.rpt a]
  puts $summary "$title: $tracks tracks of overflow on $edges gcell edges"
  close $summary
  if {$edges > 0} {
    error "route: $title overflows by $tracks tracks on $edges gcell edges, see congestion.rpt"
  }
}

# Routed for congestion alone: with nets weighted by slack the critical
# column-sum nets took the straight way through the band of slices above S3
# and left two edges one track over; timing is repaired on these wires next.
file delete $report_dir/overflow.rpt $report_dir/congestion.rpt
clear_congestion_markers
global_route -congestion_report_file $report_dir/congestion.rpt -verbose \
  -critical_nets_percentage 0
require_no_overflow "global route"
estimate_parasitics -global_routing
file delete $report_dir/timing.rpt
scene_timing "after global route" $report_dir/timing.rpt
report_wire_length -summary -global_route > $report_dir/wire_length_global.rpt

# Repair on global-route wires, with the routes of changed nets redone
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -setup_margin $route_hold_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
scene_timing "after repair on global-route wires" $report_dir/timing.rpt

# Antennas: diodes where a wire collects too much charge, then their routes
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 10
detailed_placement

# Every net routed again on the repaired placement, so that the report
# covers every net and not only the ones that the diodes changed
file delete $report_dir/congestion.rpt
clear_congestion_markers
global_route -congestion_report_file $report_dir/congestion.rpt -verbose \
  -critical_nets_percentage 0
require_no_overflow "global route after repairs"
check_antennas -report_file $report_dir/antenna_global.rpt
global_connect

# Detailed route, every violation reported
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set drc_summary [open $report_dir/route_summary.rpt w]
puts $drc_summary "detailed route violations: $violations"
close $drc_summary
check_antennas -report_file $report_dir/antenna.rpt
report_wire_length -summary -detailed_route > $report_dir/wire_length.rpt

# Saved before any extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Timing on the extracted wires
extracted_timing "after detailed route, extracted wires" route.spef
