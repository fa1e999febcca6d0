# Clock tree stage, with timing repair in every mode and corner

source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/place.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use

# Placement regions end here. A region keeps out every cell that is not its
# member, so the clock, hold and repair buffers of this and later stages
# would otherwise stand only in the gaps between the units they serve.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Copies of the large clock gates, then the trunk and its taps, legalized
# and held in place
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees below the taps. The tree builder sees only these clocks, so it leaves
# the trunk above them as built. Each group is built on its own, because the
# macros are to lead the registers rather than meet them.
set tree_cluster_size 8
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set core_period 6.667
set mem_period 8.0
foreach {clock taps} [list clock_taps $clock_taps clock_macros $macro_taps] {
  set tap_pins {}
  foreach {name net} $taps {
    lappend tap_pins "[[[$net getFirstOutput] getInst] getName]/X"
  }
  create_clock -name $clock -period $core_period [get_pins $tap_pins]
}
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_groups -asynchronous -group clock_taps -group clock_macros -group clk_mem
set_max_fanout 8 [current_design]
estimate_parasitics -placement
# Buffers of 4x drive and up only: with the small buffers and inverters the
# trees below the taps came out 0.25 ns later, past the insertion limit
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -buf_list $tree_buffers -apply_ndr none
report_cts -out_file $report_dir/cts.rpt

source $::env(FLOW_DIR)/clock_scenes.tcl
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_balance.tcl

# Spare flops are sinks of the tree already, so the ECO sites need no leaves
# with room for new flops
if {!$spares} {
  source $::env(FLOW_DIR)/clock_eco_leaves.tcl
}
detailed_placement
estimate_parasitics -placement
file delete $report_dir/timing.rpt
scene_timing "after the tree, before repair" $report_dir/timing.rpt

# Setup, then hold in every scene. The SRAMs' clock pins take a hold
# uncertainty larger by sram_hold_margin during the repair, because their
# data-in hold grows with slow input slews; the modes' own value returns after.
set sram_hold_margin 0.1
set hold_uncertainty 0.05
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_register_clock"]
  }
}
foreach mode {func capture} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
}
repair_timing -setup
repair_timing -hold
foreach mode {func capture} {
  set_mode $mode
  set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins
}
detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
scene_timing "after repair" $report_dir/timing.rpt

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_hold.rpt
report_clock_latency > $report_dir/clock_latency.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_design_area > $report_dir/area.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
