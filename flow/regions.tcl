# Placement regions of the units, the corners of the macro keepouts, soft
# blockages in the corridors between rows S2 and S3, and the ECO reserve at cs9

# The centre runs from the top of S3 to the bottom of N3, less the macro slices
set centre_bottom [expr {$row_y(S3) + $macro_height + $slice_depth}]
set centre_top [expr {$row_y(N3) - $slice_depth}]
set centre_middle [expr {($centre_bottom + $centre_top) / 2.0}]

# A unit is a list of instance patterns; one that starts with - takes cells out
proc unit_member {name patterns} {
  set member 0
  foreach pattern $patterns {
    if {[string index $pattern 0] eq "-"} {
      if {[string match [string range $pattern 1 end] $name]} {
        return 0
      }
    } elseif {[string match $pattern $name]} {
      set member 1
    }
  }
  return $member
}

# Area of each master; the flops are scan flops by now
foreach lib [$block_db getLibs] {
  foreach cell [$lib getMasters] {
    set unit_insts_area([$cell getName]) [expr {[$cell getArea] / double($dbu * $dbu)}]
  }
}

# Region of each cell by its unit's patterns; cells of the top level match
# none of the floorplan's unit patterns
set region_patterns [list input $unit_input output $unit_output row_select $unit_row_select \
  covariance $unit_covariance]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend region_patterns lane$lane [list [format $unit_lane $lane]]
}
set top_level {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set in_unit 0
  foreach {unit pattern} $unit_patterns {
    if {[string match $pattern $name]} {
      set in_unit 1
      break
    }
  }
  if {!$in_unit} {
    lappend top_level $inst
    continue
  }
  set region_of($inst) ""
  foreach {region patterns} $region_patterns {
    if {[unit_member $name $patterns]} {
      set region_of($inst) $region
      break
    }
  }
}

# Synthesis flattens the modules that it does not keep into the top level,
# under names of its own: the FIFO's read select and write-data holds among
# them, which the output region would otherwise leave out, so that every
# storage bit crosses its edge. A cell of the top level joins the region
# that holds most of the cells it shares nets with, or stays outside every
# region where those are mostly outside. Rounds repeat until none is
# decided, so that chains of such cells follow too. Nets with more pins than
# follow_net_pins (enables, resets) are not counted.
set follow_net_pins 32
# Top-level cells that the settings place in a region by name
# (top_level_regions), ahead of the vote
set undecided {}
foreach inst $top_level {
  set name [plain_name $inst]
  set placed ""
  foreach {region patterns} $top_level_regions {
    if {[unit_member $name $patterns]} {
      set placed $region
      break
    }
  }
  if {$placed ne ""} {
    set region_of($inst) $placed
    lappend followers($placed) $inst
  } else {
    lappend undecided $inst
  }
}
set decided 1
while {$decided > 0} {
  set decided 0
  set left {}
  foreach inst $undecided {
    set votes {}
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $follow_net_pins} {
        continue
      }
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {$other ne $inst && [info exists region_of($other)]} {
          dict incr votes $region_of($other)
          incr total
        }
      }
    }
    set winner ""
    set most 0
    dict for {region count} $votes {
      if {$count > $most} {
        set winner $region
        set most $count
      }
    }
    if {2 * $most > $total} {
      set region_of($inst) $winner
      incr decided
      if {$winner ne ""} {
        lappend followers($winner) $inst
      }
    } else {
      lappend left $inst
    }
  }
  set undecided $left
}
foreach inst $undecided {
  set region_of($inst) ""
}

# The column bus is built at the slices (see the column-sum unit), so one bus
# and not ten words crosses between bands. A gate outside the slices whose
# inputs all come straight from the slices joins no region either and sits by
# them, so that the slices' words are not drawn into the covariance former.
foreach {inst region} [array get region_of] {
  if {$region eq "" || [[$inst getMaster] isSequential]} {
    continue
  }
  set inputs 0
  set from_slices 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set from_slices 0
      break
    }
    set source [$driver getInst]
    if {!([info exists region_of($source)] && $region_of($source) eq ""
        && [unit_member [plain_name $source] $column_bus_sources])} {
      set from_slices 0
      break
    }
    incr inputs
  }
  if {$from_slices && $inputs > 0} {
    set bus_gate($inst) 1
  }
}
foreach inst [array names bus_gate] {
  set region_of($inst) ""
}

# Members of each region
foreach {region patterns} $region_patterns {
  set region_members($region) {}
}
foreach {inst region} [array get region_of] {
  if {$region ne ""} {
    lappend region_members($region) $inst
  }
}

proc unit_area {region} {
  upvar #0 unit_insts_area area_of region_members members
  if {[llength $members($region)] == 0} {
    error "regions: no cell belongs to $region"
  }
  set total 0.0
  foreach inst $members($region) {
    set total [expr {$total + $area_of([[$inst getMaster] getName])}]
  }
  return $total
}

# A region is an inclusive group: its cells stay inside its boxes, others
# may join them
proc make_region {name boxes} {
  global core_x core_y dbu region_members
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
      [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $region_members($name) {
    $group addInst $inst
  }
}

set region_report [open $report_dir/regions.rpt w]
puts $region_report [format "%-14s %10s %10s %10s %10s %12s %8s %6s" region x0 y0 x1 y1 cells_um2 density boxes]
proc report_region {name boxes area} {
  global region_report core_x core_y region_density_most
  set room 0.0
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set room [expr {$room + ($bx1 - $bx0) * ($by1 - $by0)}]
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set density [expr {$area / $room}]
  puts $region_report [format "%-14s %10.1f %10.1f %10.1f %10.1f %12.1f %8.2f %6d" $name \
    [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}] \
    $area $density [llength $boxes]]
  flush $region_report
  if {$density > $region_density_most} {
    error [format "regions: %s would be %.2f full" $name $density]
  }
}

# Input unit at the west edge, output unit and FIFO at the east edge, both at mid height
set area [unit_area input]
set height [expr {max($pin_span_side, sqrt($area / $region_density))}]
set width [expr {$area / $region_density / $height}]
set input_box [list 0.0 [expr {$centre_middle - $height / 2}] $width [expr {$centre_middle + $height / 2}]]
make_region input [list $input_box]
report_region input [list $input_box] $area

set area [unit_area output]
set height [expr {max($pin_span_side, sqrt($area / $output_density))}]
set width [expr {$area / $output_density / $height}]
set output_box [list [expr {$core_width - $width}] [expr {$centre_middle - $height / 2}] $core_width [expr {$centre_middle + $height / 2}]]
make_region output [list $output_box]
report_region output [list $output_box] $area

# The lanes of the outer columns also take the corners of the centre beside
# the input and output regions, up to the core's edge, so that the lanes'
# operand selects, the most wire-heavy logic of the centre, get more room.
proc side_box {x0 x1 y0 y1 unit_box} {
  global region_gap side_box_least
  lassign $unit_box ux0 uy0 ux1 uy1
  if {$y1 <= $uy0 - $region_gap || $y0 >= $uy1 + $region_gap} {
    set box [list $x0 $y0 $x1 $y1]
  } elseif {$uy0 - $region_gap - $y0 >= $y1 - $uy1 - $region_gap} {
    set box [list $x0 $y0 $x1 [expr {$uy0 - $region_gap}]]
  } else {
    set box [list $x0 [expr {$uy1 + $region_gap}] $x1 $y1]
  }
  lassign $box bx0 by0 bx1 by1
  if {$by1 - $by0 < $side_box_least || $bx1 - $bx0 < $side_box_least} {
    return {}
  }
  return [list $box]
}

# The centre holds the lanes, the row select and the covariance former. Where
# they do not fit at the target density, every centre region takes the
# density that makes them fit.
set row_select_area [unit_area row_select]
set covariance_area [unit_area covariance]
set lane_area 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_area [expr {$lane_area + [unit_area lane$lane]}]
}
set west_x0 [expr {[lindex $input_box 2] + $region_gap}]
set east_x1 [expr {[lindex $output_box 0] - $region_gap}]
set centre_height [expr {$centre_top - $centre_bottom}]
set lane_columns [expr {($lane_count + 1) / 2}]
set centre_room [expr {($east_x1 - $west_x0 - $lane_columns * $region_gap) * ($centre_height - $region_gap)}]
set centre_density [expr {max($region_density, ($row_select_area + $covariance_area + $lane_area) / $centre_room)}]

# The middle column sits over the middle of S3, halfway between the input and
# output regions, so that the lane columns on both sides come out equal
set middle [expr {($west_x0 + $east_x1) / 2.0}]

# Row select under the middle macro of N3, halfway between the two middle
# corridors, which bring the capture buses of the outer columns and share
# those of the middle one; at its own density. The buses reach it along the
# band of slices under N3, so it lies wide and flat beneath that band.
set row_select_room [expr {$row_select_area / min($centre_density, $row_select_density)}]
set select_height [expr {sqrt($row_select_room * $row_select_aspect)}]
set select_width [expr {$row_select_room / $select_height}]

# Outer products and covariance former above the middle of S3, the full
# height of the centre and around the row select on three sides, so that
# the middle column stays narrow and the lanes keep their room
set select_room [expr {($select_width + 2 * $region_gap) * ($select_height + $region_gap)}]
# The covariance former keeps its own density (covariance_density_most)
# where the centre is fuller, and the lanes take the rest of the centre
set covariance_density [expr {min($centre_density, $covariance_density_most)}]
set width [expr {($covariance_area / $covariance_density + $select_room) / $centre_height}]

# Where lanes go on both sides, the middle column moves so that every lane
# column has the same room, counting the corners beside the input and output
# regions that the outer columns take (side_box): halfway between those regions
# the west lanes, beside the small input region, had 0.70 of their room
# filled against the east lanes' 0.59, and two edges in lane 2 went one
# track over at global route.
set lane_height [expr {($centre_height - $region_gap) / 2.0}]
set half_middle [expr {$width / 2 + $region_gap}]
set east_room [expr {($east_x1 - $middle - $half_middle - ($lane_columns - 1) * $region_gap) * 2 * $lane_height}]
if {$lane_area / $east_room > $centre_density} {
  set west_columns [expr {$lane_columns / 2}]
  set east_columns [expr {$lane_columns - $west_columns}]
  set west_side 0.0
  set east_side 0.0
  for {set row 0} {$row < 2} {incr row} {
    set y0 [expr {$centre_bottom + $row * ($lane_height + $region_gap)}]
    set y1 [expr {$y0 + $lane_height}]
    foreach box [side_box 0.0 $west_x0 $y0 $y1 $input_box] {
      lassign $box bx0 by0 bx1 by1
      set west_side [expr {$west_side + ($bx1 - $bx0) * ($by1 - $by0)}]
    }
    foreach box [side_box $east_x1 $core_width $y0 $y1 $output_box] {
      lassign $box bx0 by0 bx1 by1
      set east_side [expr {$east_side + ($bx1 - $bx0) * ($by1 - $by0)}]
    }
  }
  set height2 [expr {2 * $lane_height}]
  set middle [expr {($west_columns * ($height2 * ($east_x1 - $half_middle - ($east_columns - 1) * $region_gap) + $east_side)
                     + $east_columns * ($height2 * ($half_middle + $west_x0 + ($west_columns - 1) * $region_gap) - $west_side))
                    / ($height2 * ($west_columns + $east_columns))}]
  puts $region_report [format "middle column centred at %.1f for equal lane room (%.1f halfway)" \
    $middle [expr {($west_x0 + $east_x1) / 2.0}]]
}
set covariance_x0 [expr {$middle - $width / 2}]
set covariance_x1 [expr {$middle + $width / 2}]

# The row select stays inside the middle column
set row_select_x [expr {$column_x(1) + $macro_width / 2.0}]
set row_select_x [expr {max($row_select_x, $covariance_x0 + $region_gap + $select_width / 2)}]
set row_select_x [expr {min($row_select_x, $covariance_x1 - $region_gap - $select_width / 2)}]
set row_select_box [list [expr {$row_select_x - $select_width / 2}] [expr {$centre_top - $select_height}] \
  [expr {$row_select_x + $select_width / 2}] $centre_top]
make_region row_select [list $row_select_box]
report_region row_select [list $row_select_box] $row_select_area

set cut_y [expr {[lindex $row_select_box 1] - $region_gap}]
set covariance_boxes [list [list $covariance_x0 $centre_bottom $covariance_x1 $cut_y]]
set beside_x0 [expr {[lindex $row_select_box 0] - $region_gap}]
set beside_x1 [expr {[lindex $row_select_box 2] + $region_gap}]
if {$beside_x0 > $covariance_x0} {
  lappend covariance_boxes [list $covariance_x0 $cut_y $beside_x0 $centre_top]
}
if {$beside_x1 < $covariance_x1} {
  lappend covariance_boxes [list $beside_x1 $cut_y $covariance_x1 $centre_top]
}
make_region covariance $covariance_boxes
report_region covariance $covariance_boxes $covariance_area

# Lanes: two rows of as many columns as half the lanes need. The plan puts
# every column east of the middle column; they go there when the lanes fit
# in that room at the centre density. Otherwise the columns are shared out
# on both sides of the middle column, the larger share east, next to the
# output unit.
set middle_x0 [expr {$covariance_x0 - $region_gap}]
set middle_x1 [expr {$covariance_x1 + $region_gap}]
set lane_height [expr {($centre_height - $region_gap) / 2.0}]
set east_room [expr {($east_x1 - $middle_x1 - ($lane_columns - 1) * $region_gap) * 2 * $lane_height}]
set east_density [expr {$lane_area / $east_room}]
if {$east_density <= $centre_density} {
  set west_columns 0
} else {
  set west_columns [expr {$lane_columns / 2}]
}
set east_columns [expr {$lane_columns - $west_columns}]
puts $region_report [format "lanes %d in %d columns, east of the middle alone at density %.2f: %d columns west, %d east" \
  $lane_count $lane_columns $east_density $west_columns $east_columns]

set column_x0 {}
set column_width {}
if {$west_columns > 0} {
  set width [expr {($middle_x0 - $west_x0 - ($west_columns - 1) * $region_gap) / double($west_columns)}]
  for {set column 0} {$column < $west_columns} {incr column} {
    lappend column_x0 [expr {$west_x0 + $column * ($width + $region_gap)}]
    lappend column_width $width
  }
}
set width [expr {($east_x1 - $middle_x1 - ($east_columns - 1) * $region_gap) / double($east_columns)}]
for {set column 0} {$column < $east_columns} {incr column} {
  lappend column_x0 [expr {$middle_x1 + $column * ($width + $region_gap)}]
  lappend column_width $width
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set column [expr {$lane % $lane_columns}]
  set row [expr {$lane / $lane_columns}]
  set x0 [lindex $column_x0 $column]
  set x1 [expr {$x0 + [lindex $column_width $column]}]
  set y0 [expr {$centre_bottom + $row * ($lane_height + $region_gap)}]
  set y1 [expr {$y0 + $lane_height}]
  set boxes [list [list $x0 $y0 $x1 $y1]]
  if {$column == 0 && $west_columns > 0} {
    lappend boxes {*}[side_box 0.0 $x0 $y0 $y1 $input_box]
  }
  if {$column == $lane_columns - 1} {
    lappend boxes {*}[side_box $x1 $core_width $y0 $y1 $output_box]
  }
  make_region lane$lane $boxes
  report_region lane$lane $boxes [unit_area lane$lane]
}
puts $region_report [format "centre density %.2f (target %.2f)" $centre_density $region_density]
foreach {region patterns} $region_patterns {
  if {[info exists followers($region)]} {
    set area 0.0
    foreach inst $followers($region) {
      set area [expr {$area + $unit_insts_area([[$inst getMaster] getName])}]
    }
    puts $region_report [format "%s takes %d top-level cells by their nets, %.1f um2" \
      $region [llength $followers($region)] $area]
  }
}
puts $region_report "[llength $undecided] top-level cells join no region and have no majority"
puts $region_report "[array size bus_gate] gates fed only by the slices join no region"
close $region_report

# ECO reserve in channel S, west of the narrow macro's slice, over the south gap
set side [expr {sqrt($eco_reserve_area)}]
set reserve_x1 $narrow_x
set reserve_y0 [expr {$row_y(S1) + $macro_height + $macro_pin_keepout}]
create_blockage -region [list \
  [expr {$core_x + $reserve_x1 - $side}] [expr {$core_y + $reserve_y0}] \
  [expr {$core_x + $reserve_x1}] [expr {$core_y + $reserve_y0 + $side}]]

# Corners of the keepouts: the floorplan's blockages run along the pinless
# edges only, and repair buffers settled in the corners beside them
foreach name $all_macros {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$row_orientation($macro_row($name)) eq "R0"} {
    set corner_y [list $y1 [expr {$y1 + $macro_keepout}]]
  } else {
    set corner_y [list [expr {$y0 - $macro_keepout}] $y0]
  }
  set corner_y0 [expr {max([lindex $corner_y 0], $core_y)}]
  set corner_y1 [expr {min([lindex $corner_y 1], $core_y + $core_height)}]
  if {$corner_y1 <= $corner_y0} {
    continue
  }
  foreach corner_x [list [list [expr {$x0 - $macro_keepout}] $x0] [list $x1 [expr {$x1 + $macro_keepout}]]] {
    set corner_x0 [expr {max([lindex $corner_x 0], $core_x)}]
    set corner_x1 [expr {min([lindex $corner_x 1], $core_x + $core_width)}]
    if {$corner_x1 > $corner_x0} {
      create_blockage -region [list $corner_x0 $corner_y0 $corner_x1 $corner_y1]
    }
  }
}

# The column-sum buses to channel S run down the two middle corridors
# between rows S2 and S3, where the slices of row S3 would otherwise spread;
# soft blockages there, in the same corridors between the north rows and at
# the corridors' mouths leave them to the wires and to repair buffers
for {set column 1} {$column < 3} {incr column} {
  set x0 [expr {$core_x + $column_x([expr {$column - 1}]) + $macro_width + $macro_keepout}]
  set x1 [expr {$core_x + $column_x($column) - $macro_keepout}]
  set y0 [expr {$core_y + $row_y(S2)}]
  set y1 [expr {$core_y + $row_y(S3) + $macro_height}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft

  # Where the corridor opens into a band of slices, the wires turn along
  # it; each mouth reaches half a corridor to each side
  set reach [expr {($x1 - $x0) / 2.0}]

  # Above S3 they cross the slices' band to the covariance former, which
  # may stand beside the corridor rather than over it
  set band_x0 [expr {min($x0 - $reach, $core_x + $covariance_x1)}]
  set band_x1 [expr {max($x1 + $reach, $core_x + $covariance_x0)}]
  create_blockage -region [list $band_x0 $y1 $band_x1 [expr {$core_y + $centre_bottom}]] -soft

  # The line buffer's capture buses come down the same corridors between
  # rows N2 and N3, where the slices of the north rows would spread too, and
  # turn along the band under N3 to the row select
  create_blockage -region [list $x0 [expr {$core_y + $row_y(N3)}] \
    $x1 [expr {$core_y + $row_y(N2) + $macro_height}]] -soft
  create_blockage -region [list [expr {$x0 - $reach}] [expr {$core_y + $centre_top}] \
    [expr {$x1 + $reach}] [expr {$core_y + $row_y(N3)}]] -soft

  # Below the corridor they turn along channel S, among the slices of rows
  # S1 and S2
  set mouth_y0 [expr {$core_y + $row_y(S1) + $macro_height + $macro_pin_keepout}]
  set mouth_y1 [expr {$core_y + $row_y(S2) - $macro_pin_keepout}]
  create_blockage -region [list [expr {$x0 - $reach}] $mouth_y0 [expr {$x1 + $reach}] $mouth_y1] -soft
}
