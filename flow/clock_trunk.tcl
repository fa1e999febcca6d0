# clk_core trunk, register taps and macro taps

set trunk_master sg13g2_buf_16
set trunk_spacing 700.0

set clock_net [[$block findBTerm clk_core] getNet]
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Macro bands, split at the core's middle
set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $core_middle_y} {
    lappend north_macros $inst
  } else {
    lappend south_macros $inst
  }
}

# Centre between the bands
set centre_low 0.0
foreach inst $south_macros {
  set centre_low [expr {max($centre_low, [[$inst getBBox] yMax] / double($dbu))}]
}
set centre_high [expr {[$core yMax] / double($dbu)}]
foreach inst $north_macros {
  set centre_high [expr {min($centre_high, [[$inst getBBox] yMin] / double($dbu))}]
}
set centre_middle [expr {($centre_low + $centre_high) / 2.0}]

# Channel S: the widest gap between the south rows
set row_edges {}
foreach inst $south_macros {
  set box [$inst getBBox]
  lappend row_edges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set row_edges [lsort -real -index 0 -unique $row_edges]
set channel_gap 0.0
for {set row 1} {$row < [llength $row_edges]} {incr row} {
  set gap_low [lindex $row_edges [expr {$row - 1}] 1]
  set gap_high [lindex $row_edges $row 0]
  if {$gap_high - $gap_low > $channel_gap} {
    set channel_gap [expr {$gap_high - $gap_low}]
    set channel_south [expr {($gap_low + $gap_high) / 2.0}]
  }
}
if {$channel_gap == 0.0} {
  error "clock trunk: no channel between the south macro rows"
}

# Middle corridors: the two gaps of the row facing the centre nearest the middle
set facing {}
foreach inst $north_macros {
  set box [$inst getBBox]
  if {abs([$box yMin] / double($dbu) - $centre_high) < 1.0} {
    lappend facing [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set facing [lsort -real -index 0 $facing]
set corridors {}
for {set column 1} {$column < [llength $facing]} {incr column} {
  set gap_x [expr {([lindex $facing [expr {$column - 1}] 1] + [lindex $facing $column 0]) / 2.0}]
  lappend corridors [list [expr {abs($gap_x - $core_middle_x)}] $gap_x]
}
if {[llength $corridors] < 2} {
  error "clock trunk: the row facing the centre has [llength $corridors] corridors, not two or more"
}
set corridors [lsort -real -index 0 $corridors]
set bar_x [lsort -real [list [lindex $corridors 0 1] [lindex $corridors 1 1]]]
set bar_west [lindex $bar_x 0]
set bar_east [lindex $bar_x 1]
set h_middle [expr {($bar_west + $bar_east) / 2.0}]
set tap_offset [expr {($centre_high - $centre_low) / 4.0}]

# Clock pin and the corridor the feed takes
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$core yMin] / double($dbu)}]
if {abs($pin_x - $bar_west) < abs($pin_x - $bar_east)} {
  set feed_x $bar_west
} else {
  set feed_x $bar_east
}

# A buffer of the trunk on the nearest row, driven by net; returns its output net
proc trunk_buffer {name x y net} {
  global block block_db dbu trunk_master
  set master [$block_db findMaster $trunk_master]
  set width [$master getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {max([$box xMin], min(round($x * $dbu), [$box xMax] - $width))}]
    set distance [expr {abs($row_x - $x * $dbu) + abs([$box yMin] - $y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x $row_x
    }
  }
  set site_width [[$best getSite] getWidth]
  set origin_x [lindex [$best getOrigin] 0]
  set best_x [expr {$origin_x + (($best_x - $origin_x) / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation $best_x [[$best getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters spread evenly along a path of points, at most trunk_spacing apart,
# the last one at its end; returns the net at the end
proc trunk_chain {name net points} {
  global trunk_spacing
  set length 0.0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  set count [expr {max(1, int(ceil($length / $trunk_spacing - 1e-6)))}]
  set step [expr {$length / $count}]

  set placed 0
  set walked 0.0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$placed < $count && ($placed + 1) * $step <= $walked + $segment + 1e-6} {
      incr placed
      set share [expr {$segment > 0 ? ($placed * $step - $walked) / $segment : 1.0}]
      set net [trunk_buffer ${name}_$placed [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    set walked [expr {$walked + $segment}]
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Root at the pin, feed up the nearest middle corridor into the middle of the
# H. The H's bars run up the two middle corridors, and its four taps sit at
# their quarter points, all at the same wire length from the root.
set root_net [trunk_buffer clock_root $pin_x $pin_y $clock_net]
set centre_net [trunk_chain clock_feed $root_net [list \
  [list $pin_x $pin_y] [list $pin_x $channel_south] [list $feed_x $channel_south] \
  [list $feed_x $centre_middle] [list $h_middle $centre_middle]]]

# Arms of the H, then the bars up and down to the taps
set clock_taps {}
foreach {side x} [list west $bar_west east $bar_east] {
  set bar_net [trunk_chain clock_arm_$side $centre_net [list \
    [list $h_middle $centre_middle] [list $x $centre_middle]]]
  foreach {half y} [list north [expr {$centre_middle + $tap_offset}] south [expr {$centre_middle - $tap_offset}]] {
    set tap_net [trunk_chain clock_bar_${half}_$side $bar_net [list [list $x $centre_middle] [list $x $y]]]
    dict set clock_taps ${half}_$side $tap_net
  }
}

# Macro clock pins in lines: pins less than a channel apart share a line
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend macro_pins [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$iterm getInst]]
  }
}
set macro_lines {}
set line_pins {}
set line_y ""
foreach pin [lsort -real -index 0 $macro_pins] {
  if {$line_y ne "" && [lindex $pin 0] - $line_y > $channel_gap + 10.0} {
    lappend macro_lines $line_pins
    set line_pins {}
  }
  set line_y [lindex $pin 0]
  lappend line_pins $pin
}
lappend macro_lines $line_pins

# A chain from the root up the feed corridor to each line, then along it to
# its tap in the middle of the line's pins
set macro_taps {}
set line 0
foreach line_pins $macro_lines {
  incr line
  set x 0.0
  set y 0.0
  foreach pin $line_pins {
    set x [expr {$x + [lindex $pin 1] / [llength $line_pins]}]
    set y [expr {$y + [lindex $pin 0] / [llength $line_pins]}]
  }
  set line_net [trunk_chain clock_macro_line_$line $root_net [list \
    [list $pin_x $pin_y] [list $pin_x [expr {min($y, $channel_south)}]] \
    [list $feed_x [expr {min($y, $channel_south)}]] [list $feed_x $y] [list $x $y]]]
  set tap_net [trunk_buffer clock_macro_tap_$line $x $y $line_net]
  dict set macro_taps line_$line $tap_net
  foreach pin $line_pins {
    set macro_tap([[lindex $pin 2] getName]) $tap_net
  }
}

# Every sink of the clock pin moves to its tap: macros to theirs, the rest by quadrant
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_root"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set tap_net $macro_tap([$inst getName])
  } else {
    set half [expr {$y > $centre_middle ? "north" : "south"}]
    set side [expr {$x < $h_middle ? "west" : "east"}]
    set tap_net [dict get $clock_taps ${half}_$side]
  }
  $iterm disconnect
  $iterm connect $tap_net
  incr moved
}

set trunk_report [open $report_dir/clock_trunk.rpt w]
puts $trunk_report [format "centre %.1f to %.1f um, H middle x %.1f, bars at x %.1f and %.1f, taps at y %.1f and %.1f" \
  $centre_low $centre_high $h_middle $bar_west $bar_east \
  [expr {$centre_middle - $tap_offset}] [expr {$centre_middle + $tap_offset}]]
puts $trunk_report [format "pin x %.1f, feed through channel S at y %.1f and the corridor at x %.1f" $pin_x $channel_south $feed_x]
puts $trunk_report "$moved sinks moved from clk_core to the taps"
foreach {name net} [concat $clock_taps $macro_taps] {
  puts $trunk_report [format "tap %-12s %-28s %6d sinks" $name [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
close $trunk_report
