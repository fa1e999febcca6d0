# Steps of the layout scripts that use the place-and-route tool's own
# commands, which OpenROAD lacks. flow/setup.tcl sources this file, and the
# layout scripts call only the procedures below.

# Tracks into step with the rows, after make_tracks
proc tracks_in_step {} {
  align_tracks
}

# Faults of the wiring (opens, dead ends, rings, joints) by metal alone,
# listed in a file; returns their count
proc wiring_fault_count {file} {
  utl::redirectFileBegin $file
  set count [check_wiring -verbose]
  utl::redirectFileEnd
  return $count
}
