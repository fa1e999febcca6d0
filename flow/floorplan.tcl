# Floorplan stage: outline, macros, regions, pins, scan flops and power grid

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Scan twins, to count the flops at the size they take after the swap
array set scan_twin $scan_flops

# Lanes, counted from the netlist's instance names
set lane_indices {}
foreach inst [$block getInsts] {
  if {[regexp $lane_index_pattern [plain_name $inst] -> lane]} {
    dict set lane_indices $lane 1
  }
}
set lane_count [dict size $lane_indices]
if {$lane_count == 0 || [lindex [lsort -integer [dict keys $lane_indices]] end] != $lane_count - 1} {
  error "floorplan: lanes [lsort -integer [dict keys $lane_indices]] are not numbered 0 to [expr {$lane_count - 1}]"
}

# Cell area by unit
set unit_patterns [list \
  u_input u_input.* \
  u_line_buffer u_line_buffer.* \
  u_column_sum u_column_sum.* \
  u_covariance u_covariance.* \
  u_solver u_solver.* \
  u_output u_output.* \
  u_fifo u_fifo.*]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend unit_patterns "u_solver lane $lane" [format $unit_lane $lane]
}
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set synth_area 0.0
foreach {unit pattern} [concat $unit_patterns {"top level" *}] {
  set unit_cells($unit) 0
  set unit_area($unit) 0.0
  set unit_synth_area($unit) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set netlist_area $area
  if {[info exists scan_twin([$master getName])]} {
    set area [expr {[[$block_db findMaster $scan_twin([$master getName])] getArea] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
  set synth_area [expr {$synth_area + $netlist_area}]
  incr cell_count
  set name [plain_name $inst]
  set owner "top level"
  foreach {unit pattern} $unit_patterns {
    if {[string match $pattern $name]} {
      set owner $unit
      incr unit_cells($unit)
      set unit_area($unit) [expr {$unit_area($unit) + $area}]
      set unit_synth_area($unit) [expr {$unit_synth_area($unit) + $netlist_area}]
    }
  }
  if {$owner eq "top level"} {
    incr unit_cells($owner)
    set unit_area($owner) [expr {$unit_area($owner) + $area}]
    set unit_synth_area($owner) [expr {$unit_synth_area($owner) + $netlist_area}]
  }
}

set units [open $report_dir/units.rpt w]
puts $units [format "%-20s %8s %14s %14s" unit cells netlist_um2 with_scan_um2]
foreach {unit pattern} [concat $unit_patterns {"top level" *}] {
  puts $units [format "%-20s %8d %14.1f %14.1f" $unit $unit_cells($unit) $unit_synth_area($unit) $unit_area($unit)]
}
puts $units [format "%-20s %8d %14.1f %14.1f" "all cells" $cell_count $synth_area $cell_area]
puts $units [format "%-20s %8d %14.1f %14.1f" "macros" $macro_count $macro_area $macro_area]
puts $units "The last column counts each flop at the area of its scan twin."
close $units

# Fixed core; its utilization follows from the netlist
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
foreach lib [$block_db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: core size $size is not a whole number of steps of $step um"
  }
}

# The core's corner sits on the site and row grid, at least the margin in
set core_x [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

set die_aspect [expr {$die_width / $die_height}]
if {$die_aspect < [lindex $die_aspect_range 0] || $die_aspect > [lindex $die_aspect_range 1]} {
  error [format "floorplan: die aspect %.3f outside %s" $die_aspect $die_aspect_range]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
tracks_in_step
set_routing_layers -signal $signal_layers

set outline [open $report_dir/outline.rpt w]
puts $outline [format "cell area %.1f um2, macro area %.1f um2, utilization %.3f" $cell_area $macro_area $core_utilization]
puts $outline [format "core %.2f x %.2f um (%.3f mm2), aspect %.3f" $core_width $core_height \
  [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}]]
puts $outline [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
close $outline

source $::env(FLOW_DIR)/macros.tcl

# The swap comes before the regions take their cells, and before the grid
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

report_design_area > $report_dir/area.rpt
check_power_grid -net VDD -floorplanning -error_file $report_dir/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/grid_vss.rpt

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
