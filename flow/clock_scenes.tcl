# Timing scenes behind a built tree: func and capture, slow and fast

# The fast views come only now, because a cell in two libraries of one scene
# takes its delays from the last one read, and the tree is built at slow
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}

# Port delays follow the tree from here on
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode capture $::env(FLOW_CAPTURE_SDC)

set slow_libs {}
foreach lib $::env(SLOW_LIBS) {
  lappend slow_libs [file rootname [file tail $lib]]
}
set fast_libs {}
foreach lib $::env(FAST_LIBS) {
  lappend fast_libs [file rootname [file tail $lib]]
}
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
set timing_scenes {func_slow func_fast capture_slow capture_fast}

# Worst and total slack of each scene, one line each
proc scene_timing {title file} {
  global timing_scenes
  set report [open $file a]
  puts $report $title
  puts $report [format "  %-14s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $timing_scenes {
    puts $report [format "  %-14s %10.3f %12.3f %10.3f %12.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $report
}

# Extraction of the routed wires, its SPEF for the next stage, the scenes'
# slack and the worst paths, all into one stage's reports
proc extracted_timing {title spef_name} {
  global report_dir
  extract_parasitics -ext_model_file [file dirname $::env(RC_SETTINGS)]/IHP_rcx_patterns.rules
  write_spef $report_dir/$spef_name
  read_spef $report_dir/$spef_name
  scene_timing $title $report_dir/timing.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/worst_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/worst_hold.rpt
}
