# Setup timing by path group: one for each clock, then the reset recovery checks.
# The line "all" adds the paths under delay limits too.

set summary [open $report_dir/timing_summary.rpt w]
puts $summary [format "%-14s %10s %12s %10s" group wns_ns tns_ns failing]
foreach group [concat [lmap clock [get_clocks *] {get_name $clock}] asynchronous] {
  set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set failing [find_timing_paths -path_group $group -path_delay max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "%-14s %10.3f %12.3f %10d" $group [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}
puts $summary [format "%-14s %10.3f %12.3f" all [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_paths.rpt

# Column-sum add: into the write-data registers that drive the macros' A_DIN pins
proc register_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set add_report [open $report_dir/column_sum_add.rpt w]
puts $add_report [format "%-45s %10s  %s" macro slack_ns endpoint]
set all_ends {}
foreach name [concat [find_macros {*}$column_sum_macros] [find_macros {*}$column_sum_narrow]] {
  set ends {}
  foreach pin [[$block findInst $name] getITerms] {
    if {![string match A_DIN* [[$pin getMTerm] getName]]} {
      continue
    }
    set register [register_behind $pin]
    if {$register ne ""} {
      lappend ends "[$register getName]/D"
    }
  }
  if {[llength $ends] == 0} {
    puts $add_report [format "%-45s %10s  %s" $name - "no write-data register found"]
    continue
  }
  set all_ends [concat $all_ends $ends]
  set path [lindex [find_timing_paths -to [get_pins $ends] -path_delay max -group_path_count 1] 0]
  puts $add_report [format "%-45s %10.3f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $add_report
if {[llength $all_ends] > 0} {
  report_checks -to [get_pins $all_ends] -path_delay max -group_path_count 1 -fields {slew cap fanout} \
    -digits 3 >> $report_dir/column_sum_add.rpt
}

# Scan enable tree
set tree_buffers 0
set largest_fanout 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
set scan_report [open $report_dir/scan_enable.rpt w]
puts $scan_report "scan enable tree: $tree_buffers buffers, largest fanout $largest_fanout"
close $scan_report
