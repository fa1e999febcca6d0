# Worst paths of the routed layout by clock and by interface, every mode; exits 1 on a group without paths

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(INTERFACE_PATHS_DB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_scenes.tcl

# Shift, which the layout stages do not time
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set modes {func shift capture}

# Ports and pins of the groups, by name pattern
set pixel_input_ports {pix_valid pix_data*}
set pixel_ready_ports {pix_ready}
set score_output_ports {score_*}
set score_input_ports {score_ready}
set sram_write_data_pins {A_DIN*}
set register_data_pin D

# A file named in the environment may replace the patterns above; a pattern
# that matches nothing shows the script failing (tests/faults/README.rst)
if {[info exists ::env(INTERFACE_PATHS_PATTERNS)]} {
  source $::env(INTERFACE_PATHS_PATTERNS)
}

set report_file $report_dir/interface_paths.rpt
set paths_file $report_dir/interface_paths_worst.rpt
file delete $report_file $paths_file

proc stop {message} {
  global report_file paths_file
  puts "interface paths: $message"
  file delete $report_file.new $paths_file.new
  exit 1
}

# Path options of a group part, shortened for a message
proc part_text {part} {
  set objects [lindex $part 1]
  if {[lindex $part 0] eq "-path_group"} {
    return "of path group $objects"
  }
  if {[llength $objects] <= 3} {
    return "[lindex $part 0] [join [lmap object $objects {get_full_name $object}]]"
  }
  return "[lindex $part 0] [llength $objects] objects"
}

proc require {what objects} {
  if {[llength $objects] == 0} {
    stop "$what matches nothing"
  }
  return $objects
}

# Ports by direction
proc ports_of {what patterns direction} {
  set found {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return [require "$what ($patterns)" $found]
}
set pixel_inputs [ports_of "pixel input ports" $pixel_input_ports input]
set pixel_ready [ports_of "pixel ready port" $pixel_ready_ports output]
set score_outputs [ports_of "score output ports" $score_output_ports output]
set score_inputs [ports_of "score input ports" $score_input_ports input]

# Macros: every instance of a block master, and the column sums among them
# by master and instance path, as the floorplan places them
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
require "macros" $macro_cells
set column_sum_cells {}
foreach group [list $column_sum_macros $column_sum_narrow] {
  foreach name [require "column-sum macros ($group)" [find_macros {*}$group]] {
    lappend column_sum_cells [get_cells $name]
  }
}

# Macro pins by direction; the clock pins are the launch and capture points
set macro_outputs {}
set macro_inputs {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend macro_outputs $pin
    } elseif {$direction eq "input" && ![get_property $pin is_register_clock]} {
      lappend macro_inputs $pin
    }
  }
}
require "macro outputs" $macro_outputs
require "macro inputs" $macro_inputs
set write_data_pins {}
foreach pin $macro_inputs {
  if {[lsearch -exact $column_sum_cells [get_cells -of_objects $pin]] >= 0
      && [string match $sram_write_data_pins [get_name $pin]]} {
    lappend write_data_pins $pin
  }
}
require "column-sum write data pins ($sram_write_data_pins)" $write_data_pins

# Extracted wires only: a layout without routes has no figures here
if {[[[$block findBTerm clk_core] getNet] getWire] eq "NULL"} {
  stop "the layout has no routed wires"
}
extract_parasitics -ext_model_file [file dirname $::env(RC_SETTINGS)]/IHP_rcx_patterns.rules
write_spef $report_dir/interface_paths.spef
read_spef $report_dir/interface_paths.spef
file delete $report_dir/interface_paths.spef

# Column-sum add: into the registers that drive the column-sum macros'
# write data, which the read-modify-write loads with the sum
set add_ends {}
foreach path [find_timing_paths -to $write_data_pins -path_delay max -scenes func_slow \
  -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set register [get_cells -of_objects $start]
  if {[get_property $register is_sequential]} {
    lappend add_ends {*}[get_pins -of_objects $register -filter "name == $register_data_pin"]
  }
}
set add_ends [require "column-sum write data registers" [lsort -unique $add_ends]]

# FIFO crossings: first synchronizer stages that a path from another clock
# reaches. In capture both clocks come from one source and every crossing is
# an ordinary path, so that mode finds them.
set_mode capture
set crossing_ends {}
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    foreach path [find_timing_paths -from $launch -to $capture -path_delay max -scenes capture_slow \
      -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set name [string map {\\ ""} [get_full_name [get_cells -of_objects $end]]]
      foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} {
          lappend crossing_ends $end
          break
        }
      }
    }
  }
}
set crossing_ends [require "synchronizer first stages on clock crossings" [lsort -unique $crossing_ends]]

# Groups: name, then one list of path options for each part of the group
set interface_groups [list \
  pixel_input [list [list -from $pixel_inputs]] \
  pix_ready [list [list -to $pixel_ready]] \
  score_stream [list [list -to $score_outputs] [list -from $score_inputs]] \
  column_sum_add [list [list -to $add_ends]] \
  sram_read [list [list -from $macro_outputs]] \
  sram_write [list [list -to $macro_inputs]] \
  fifo_crossing [list [list -to $crossing_ends]]]

# Worst path of a group as {slack path}, or unconstrained. Every part
# must have a path; a part without one stops the script, and an unconstrained
# part beside constrained ones is noted under the table.
set notes {}
proc worst_path {title parts check scene} {
  global notes
  set worst {}
  set unconstrained {}
  foreach part $parts {
    set path [lindex [find_timing_paths {*}$part -path_delay $check -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne ""} {
      if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
        set worst [list [get_property $path slack] $path]
      }
      continue
    }
    if {[llength [find_timing_paths {*}$part -path_delay $check -scenes $scene -unconstrained \
      -group_path_count 1]] == 0} {
      stop "$title, $scene: no $check path [part_text $part]"
    }
    lappend unconstrained $part
  }
  if {$worst eq ""} {
    return unconstrained
  }
  foreach part $unconstrained {
    lappend notes "$title, $scene: $check paths [part_text $part] are unconstrained"
  }
  return $worst
}

# A few lines of one path in the report's full format: the head, the first
# and last stages of the data path, the required time and the slack. The
# path is asked for again by its start and end, and must show the same slack.
proc path_excerpt {worst check scene} {
  global report_dir
  set path [lindex $worst 1]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set options [list -to $end]
  if {[get_property $start is_port]} {
    lappend options -from $start
  } else {
    lappend options -from [get_cells -of_objects $start] -through $start
  }
  set scratch $report_dir/interface_paths_path.tmp
  report_checks {*}$options -path_delay $check -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1 -format full -digits 3 > $scratch
  set channel [open $scratch]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  file delete $scratch
  set arrival [lsearch -glob $lines "*data arrival time*"]
  set first [expr {[lsearch -glob $lines "*Description*"] + 2}]
  set slack [lsearch -inline -glob $lines "*slack (*"]
  if {$arrival < 0 || $first < 2 || ![string is double -strict [lindex $slack 0]]
      || abs([lindex $slack 0] - [lindex $worst 0]) > 0.001} {
    stop "$scene: the path report of [get_full_name $end] does not show the path found"
  }
  set kept 4
  if {$arrival - $first <= 2 * $kept + 1} {
    return [join $lines \n]
  }
  set excerpt [lrange $lines 0 [expr {$first + $kept - 1}]]
  lappend excerpt [format "%18s (%d lines)" ... [expr {$arrival - $first - 2 * $kept}]]
  return [join [concat $excerpt [lrange $lines [expr {$arrival - $kept}] end]] \n]
}

proc slack_text {worst} {
  if {$worst eq "unconstrained"} {
    return unconstrained
  }
  return [format "%.3f" [lindex $worst 0]]
}

proc ends_text {worst} {
  if {$worst eq "unconstrained"} {
    return "-  -"
  }
  set path [lindex $worst 1]
  return "[get_full_name [get_property $path startpoint]]  [get_full_name [get_property $path endpoint]]"
}

set table [open $report_file.new w]
set paths [open $paths_file.new w]
set row "%-16s %-8s %11s %11s %11s  %-5s  %s"
puts $table [format $row group mode setup_slow hold_fast hold_slow path "startpoint  endpoint"]

# One row of the table, the path's start and end for setup and below them for hold
proc report_group {title mode parts} {
  global table paths row
  set setup [worst_path $title $parts max ${mode}_slow]
  set hold [worst_path $title $parts min ${mode}_fast]
  set hold_slow [worst_path $title $parts min ${mode}_slow]
  puts $table [format $row $title $mode [slack_text $setup] [slack_text $hold] [slack_text $hold_slow] \
    setup [ends_text $setup]]
  puts $table [format $row "" "" "" "" "" hold [ends_text $hold]]
  foreach worst [list $setup $hold] check {max min} scene [list ${mode}_slow ${mode}_fast] {
    puts $paths "==== $title, $mode, [expr {$check eq "max" ? "setup" : "hold"}], $scene"
    if {$worst eq "unconstrained"} {
      puts $paths "unconstrained\n"
    } else {
      puts $paths "[path_excerpt $worst $check $scene]\n"
    }
  }
}

# Clock groups first, each clock that the mode defines, then the interfaces
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    report_group [get_name $clock] $mode [list [list -path_group [get_name $clock]]]
  }
}
foreach {title parts} $interface_groups {
  foreach mode $modes {
    set_mode $mode
    report_group $title $mode $parts
  }
}

puts $table ""
puts $table "[llength $macro_cells] macros, [llength $add_ends] column-sum write data registers,\
  [llength $crossing_ends] synchronizer first stages on clock crossings"
foreach note $notes {
  puts $table $note
}
close $table
close $paths
file rename -force $report_file.new $report_file
file rename -force $paths_file.new $paths_file
puts "interface paths: written $report_file"
