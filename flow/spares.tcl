# Spare cells: regular islands over the cell rows and two large islands at
# the ECO sites, placed and locked after global placement. Gate inputs are tied
# low through tie cells and their outputs stay open. Spare flops take the
# data input low and the reset high, hang on clk_core like any register and
# join the chains at the stitch that follows.

set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_net [[$block findBTerm $scan_clock_main] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spares: $scan_clock_main or $scan_enable_port has no net"
}

# Row segments by their lower edge
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}

# Obstacles: macros, hard blockages and the islands placed so far. The soft
# blockages keep corridors and their mouths for the buses, so regular
# islands stay out of them too; the cs9 reserve lies in such a mouth.
set obstacles {}
set soft_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The cs9 reserve, a hard blockage from the floorplan, becomes the column island
set reserve_side [expr {sqrt($eco_reserve_area)}]
set column_reserve ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] / double($dbu) - $reserve_side) < 1.0 && abs([$box getDY] / double($dbu) - $reserve_side) < 1.0} {
    if {$column_reserve ne ""} {
      error "spares: more than one ECO reserve in the floorplan"
    }
    set column_reserve [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set obstacles [lsearch -all -inline -not -exact $obstacles $column_reserve]
    odb::dbBlockage_destroy $blockage
  }
}
if {$column_reserve eq ""} {
  error "spares: the floorplan has no ECO reserve beside cs9"
}

# The mark reserve, as the base without spares draws it: east of mark_q
set mark_cells [get_cells $eco_mark_register]
if {[llength $mark_cells] != 1} {
  error "spares: $eco_mark_register matches [llength $mark_cells] cells, not one"
}
set mark_box [[$block findInst [get_full_name $mark_cells]] getBBox]
set mark_x0 [expr {[$mark_box xMax] + $site_width_dbu}]
set mark_y0 [expr {round(([$mark_box yMin] + [$mark_box yMax]) / 2.0 - $reserve_side * $dbu / 2)}]
set side_dbu [expr {round($reserve_side * $dbu)}]
set mark_reserve [list $mark_x0 $mark_y0 [expr {$mark_x0 + $side_dbu}] [expr {$mark_y0 + $side_dbu}]]

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Masters of a mix, and the tie cells that their inputs need
proc island_cells {mix} {
  global block_db spare_tie_fanout
  set cells {}
  set low_inputs 0
  set high_inputs 0
  foreach {name count} $mix {
    set master [$block_db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK - SCE - SCD {}
        RESET_B { incr high_inputs $count }
        default { incr low_inputs $count }
      }
    }
  }
  set ties {}
  for {set index 0} {$index < ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend ties [$block_db findMaster sg13g2_tielo]
  }
  for {set index 0} {$index < ($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend ties [$block_db findMaster sg13g2_tiehi]
  }
  return [list $cells $ties]
}

proc width_sum {masters} {
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  return $total
}

# Rows, from y0 upward, that all cover x0 to x1; returns their orientations
# and origins, or an empty list
proc free_rows {x0 y0 x1 rows} {
  global row_segments row_height_dbu
  set found {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $row_height_dbu}]
    if {![dict exists $row_segments $y]} {
      return {}
    }
    set covering ""
    foreach segment [dict get $row_segments $y] {
      lassign $segment sx0 sx1 orient origin
      if {$sx0 <= $x0 && $x1 <= $sx1} {
        set covering [list $orient $origin]
      }
    }
    if {$covering eq ""} {
      return {}
    }
    lappend found $covering
  }
  return $found
}

# An island of rows by width, nearest to a point and clear of every
# obstacle, within reach; returns {x0 y0 x1 y1 rows} or an empty list
proc find_island_box {x y width rows reach soft} {
  global obstacles soft_obstacles row_height_dbu site_width_dbu dbu row_segments
  set height [expr {$rows * $row_height_dbu}]
  set reach_dbu [expr {round($reach * $dbu)}]
  set near {}
  foreach box [expr {$soft ? [concat $obstacles $soft_obstacles] : $obstacles}] {
    lassign $box ox0 oy0 ox1 oy1
    if {$ox1 > $x - $reach_dbu - $width && $ox0 < $x + $reach_dbu + $width
        && $oy1 > $y - $reach_dbu - $height && $oy0 < $y + $reach_dbu + $height} {
      lappend near $box
    }
  }
  set row_ys [lsort -integer [dict keys $row_segments]]
  set step_x [expr {round(5.0 * $dbu / $site_width_dbu) * $site_width_dbu}]
  set candidates {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach_dbu} {
      continue
    }
    for {set dx [expr {-$reach_dbu}]} {$dx <= $reach_dbu} {incr dx $step_x} {
      if {abs($dx) + $dy <= $reach_dbu} {
        lappend candidates [list [expr {abs($dx) + $dy}] $row_y $dx]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance y0 dx
    set x0 [expr {$x + $dx - $width / 2}]
    set rows_found [free_rows $x0 $y0 [expr {$x0 + $width}] $rows]
    if {$rows_found eq ""} {
      continue
    }
    # Onto the sites of the first row
    set origin [lindex $rows_found 0 1]
    set x0 [expr {$origin + (($x0 - $origin) / $site_width_dbu) * $site_width_dbu}]
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    if {[free_rows $x0 $y0 [expr {$x0 + $width}] $rows] eq ""} {
      continue
    }
    set clear 1
    foreach obstacle $near {
      if {[overlaps $box $obstacle]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [concat $box [list [free_rows $x0 $y0 [expr {$x0 + $width}] $rows]]]
    }
  }
  return {}
}

proc by_place {a b} {
  set ay [[$a getBBox] yMin]
  set by [[$b getBBox] yMin]
  if {$ay != $by} {
    return [expr {$ay - $by}]
  }
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

set spare_report [open $report_dir/spares.rpt w]
puts $spare_report [format "%-8s %10s %10s %10s %10s %6s %6s %10s %9s" island x0 y0 x1 y1 cells ties area_um2 moved_um]
set spare_insts {}
set spare_islands {}

# One island: its cells spread evenly over its rows, ties among them. Each
# try is a row count and whether soft blockages count; the first that finds
# room serves.
proc build_island {name x y mix tries fill reach} {
  global block dbu obstacles spare_report spare_insts spare_islands \
    clock_net enable_net spare_tie_fanout site_width_dbu row_height_dbu
  lassign [island_cells $mix] cells ties
  set all [concat $cells $ties]
  set total [width_sum $all]

  set found ""
  foreach {rows soft} $tries {
    # Balanced rows, widest cells first
    set widths [lrepeat $rows 0]
    set row_cells [lrepeat $rows {}]
    foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $all] {
      set emptiest 0
      for {set row 1} {$row < $rows} {incr row} {
        if {[lindex $widths $row] < [lindex $widths $emptiest]} {
          set emptiest $row
        }
      }
      lset widths $emptiest [expr {[lindex $widths $emptiest] + [$master getWidth]}]
      lset row_cells $emptiest [concat [lindex $row_cells $emptiest] [list $master]]
    }
    set width [expr {max(round([tcl::mathfunc::max {*}$widths] / $fill), [tcl::mathfunc::max {*}$widths])}]
    set width [expr {(($width + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
    set found [find_island_box $x $y $width $rows $reach $soft]
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    puts $spare_report "$name: no free rows within [format %.0f $reach] um of ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]])"
    return 0
  }
  lassign $found x0 y0 x1 y1 row_found
  lappend obstacles [list $x0 $y0 $x1 $y1]

  # Cells of each row at even gaps, named by island, type and count
  set count_of {}
  set placed {}
  for {set row 0} {$row < $rows} {incr row} {
    set members [lindex $row_cells $row]
    lassign [lindex $row_found $row] orient
    set free [expr {($width - [lindex $widths $row]) / $site_width_dbu}]
    set cursor $x0
    set index 0
    foreach master [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set gap [expr {(($index + 1) * $free) / ([llength $members] + 1) - ($index * $free) / ([llength $members] + 1)}]
      set cursor [expr {$cursor + $gap * $site_width_dbu}]
      set type [string range [$master getName] 7 end]
      set number [expr {[dict exists $count_of $type] ? [dict get $count_of $type] : 0}]
      dict set count_of $type [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master spare_${name}_${type}_$number]
      $inst setOrient $orient
      $inst setLocation $cursor [expr {$y0 + $row * $row_height_dbu}]
      $inst setPlacementStatus LOCKED
      $inst setSourceType DIST
      lappend placed $inst
      set cursor [expr {$cursor + [$master getWidth]}]
      incr index
    }
  }

  # Inputs in order of place, so that each tie takes its neighbours
  set placed [lsort -command by_place $placed]
  set low_ties {}
  set high_ties {}
  set low_pins {}
  set high_pins {}
  foreach inst $placed {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SCE { $iterm connect $enable_net }
        SCD {}
        RESET_B { lappend high_pins $iterm }
        default { lappend low_pins $iterm }
      }
    }
  }

  # The island's own ties drive the inputs; the mix's tie cells stay free
  set tie_insts {}
  foreach inst $placed {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend tie_insts $inst
    }
  }
  set low_needed [expr {([llength $low_pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set high_needed [expr {([llength $high_pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  foreach inst $tie_insts {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength $low_ties] < $low_needed} {
      lappend low_ties $inst
    } elseif {[[$inst getMaster] getName] eq "sg13g2_tiehi" && [llength $high_ties] < $high_needed} {
      lappend high_ties $inst
    }
  }
  foreach {drivers pins kind pin} [list $low_ties $low_pins low L_LO $high_ties $high_pins high L_HI] {
    set index 0
    foreach tie $drivers {
      set net [odb::dbNet_create $block spare_${name}_${kind}_$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr index
    }
  }

  # Gates and ties kept from every repair; flops stay free for the tree
  foreach inst $placed {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  set area [expr {$total * double($row_height_dbu) / ($dbu * $dbu)}]
  lassign [box_centre [list $x0 $y0 $x1 $y1]] cx cy
  puts $spare_report [format "%-8s %10.2f %10.2f %10.2f %10.2f %6d %6d %10.1f %9.1f" $name \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [llength $placed] [expr {[llength $ties]}] $area [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]]
  lappend spare_insts {*}$placed
  lappend spare_islands $name
  return 1
}

# Large islands first, centred on the reserves, square at their fill
foreach {name reserve mix} [list column $column_reserve $spare_column_mix mark $mark_reserve $spare_mark_mix] {
  lassign [island_cells $mix] cells ties
  set area [expr {[width_sum [concat $cells $ties]] * double($row_height_dbu) / $spare_large_fill}]
  set rows [expr {max(1, round(sqrt($area) / $row_height_dbu))}]
  lassign [box_centre $reserve] x y
  if {![build_island $name $x $y $mix [list $rows 0] $spare_large_fill $spare_large_reach]} {
    error "spares: the $name island finds no room within $spare_large_reach um of its reserve"
  }
}

# Regular islands on the grid, centred on the core
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set grid_rows [expr {int(ceil([$core dy] / double($pitch)))}]
set grid_x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set grid_y0 [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]

# The corridors' soft blockages come last: over the middle of the macro
# bands they hold the only free rows within reach
set tries [list $spare_island_rows 1 $spare_island_rows 0]
set skipped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format "x%02dy%02d" $column $row]
    set x [expr {$grid_x0 + $column * $pitch}]
    set y [expr {$grid_y0 + $row * $pitch}]
    if {![build_island $name $x $y $spare_mix $tries $spare_island_fill $spare_reach]} {
      incr skipped
    }
  }
}

# Totals by type and their share of the placed design
set by_type {}
set spare_area 0.0
foreach inst $spare_insts {
  dict incr by_type [[$inst getMaster] getName]
  set spare_area [expr {$spare_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
}
set base_cells [expr {[llength [$block getInsts]] - [llength $spare_insts]}]
puts $spare_report [format "grid %d x %d at %.0f um pitch, %d islands placed, %d grid points without free rows" \
  $columns $grid_rows $spare_pitch [expr {[llength $spare_islands] - 2}] $skipped]
dict for {type count} [lsort -stride 2 -index 0 $by_type] {
  puts $spare_report [format "  %-18s %5d" $type $count]
}
puts $spare_report [format "spare cells %d, %.1f um2, %.2f%% of the %d cells placed before them" \
  [llength $spare_insts] $spare_area [expr {100.0 * [llength $spare_insts] / $base_cells}] $base_cells]
close $spare_report
