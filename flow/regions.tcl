# Placement regions of the units in the centre, and the ECO reserve at cs9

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

proc unit_area {patterns} {
  upvar #0 unit_insts_area area_of
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [unit_member [plain_name $inst] $patterns]} {
      set total [expr {$total + $area_of([[$inst getMaster] getName])}]
      incr count
    }
  }
  if {$count == 0} {
    error "regions: no cell matches $patterns"
  }
  return $total
}

# Area of each master; the flops are scan flops by now
foreach lib [$block_db getLibs] {
  foreach cell [$lib getMasters] {
    set unit_insts_area([$cell getName]) [expr {[$cell getArea] / double($dbu * $dbu)}]
  }
}

# A region is an inclusive group: its cells stay inside, others may join them
proc make_region {name patterns box} {
  global core_x core_y dbu
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[unit_member [plain_name $inst] $patterns]} {
      $group addInst $inst
    }
  }
}

set region_report [open $report_dir/regions.rpt w]
puts $region_report [format "%-14s %10s %10s %10s %10s %12s %8s" region x0 y0 x1 y1 cells_um2 density]
proc report_region {name box area} {
  global region_report core_x core_y region_density_most
  lassign $box x0 y0 x1 y1
  set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  puts $region_report [format "%-14s %10.1f %10.1f %10.1f %10.1f %12.1f %8.2f" $name \
    [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}] $area $density]
  flush $region_report
  if {$density > $region_density_most} {
    error [format "regions: %s would be %.2f full" $name $density]
  }
}

# Input unit at the west edge, output unit and FIFO at the east edge, both at mid height
set area [unit_area $unit_input]
set height [expr {max($pin_span_side, sqrt($area / $region_density))}]
set width [expr {$area / $region_density / $height}]
set input_box [list 0.0 [expr {$centre_middle - $height / 2}] $width [expr {$centre_middle + $height / 2}]]
make_region input $unit_input $input_box
report_region input $input_box $area

set area [unit_area $unit_output]
set height [expr {max($pin_span_side, sqrt($area / $output_density))}]
set width [expr {$area / $output_density / $height}]
set output_box [list [expr {$core_width - $width}] [expr {$centre_middle - $height / 2}] $core_width [expr {$centre_middle + $height / 2}]]
make_region output $unit_output $output_box
report_region output $output_box $area

# The centre holds the lanes, the row select and the covariance former. Where
# they do not fit at the target density, every centre region takes the
# density that makes them fit.
set row_select_area [unit_area $unit_row_select]
set covariance_area [unit_area $unit_covariance]
set lane_area 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_area [expr {$lane_area + [unit_area [list [format $unit_lane $lane]]]}]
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

# Row select under the middle of N3
set side [expr {sqrt($row_select_area / $centre_density)}]
set row_select_box [list [expr {$middle - $side / 2}] [expr {$centre_top - $side}] [expr {$middle + $side / 2}] $centre_top]
make_region row_select $unit_row_select $row_select_box
report_region row_select $row_select_box $row_select_area

# Outer products and covariance former above the middle of S3, as tall as the
# row select leaves room for, so that the middle column stays narrow
set height [expr {[lindex $row_select_box 1] - $region_gap - $centre_bottom}]
set width [expr {$covariance_area / $centre_density / $height}]
set covariance_box [list [expr {$middle - $width / 2}] $centre_bottom [expr {$middle + $width / 2}] [expr {$centre_bottom + $height}]]
make_region covariance $unit_covariance $covariance_box
report_region covariance $covariance_box $covariance_area

# Lanes: two rows of as many columns as half the lanes need. The plan puts
# every column east of the middle column; they go there when the lanes fit
# in that room at the centre density. Otherwise the columns are shared out
# on both sides of the middle column, the larger share east, next to the
# output unit.
set middle_x0 [expr {min([lindex $covariance_box 0], [lindex $row_select_box 0]) - $region_gap}]
set middle_x1 [expr {max([lindex $covariance_box 2], [lindex $row_select_box 2]) + $region_gap}]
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
  set y0 [expr {$centre_bottom + $row * ($lane_height + $region_gap)}]
  set box [list $x0 $y0 [expr {$x0 + [lindex $column_width $column]}] [expr {$y0 + $lane_height}]]
  set pattern [format $unit_lane $lane]
  make_region lane$lane [list $pattern] $box
  report_region lane$lane $box [unit_area [list $pattern]]
}
puts $region_report [format "centre density %.2f (target %.2f)" $centre_density $region_density]
close $region_report

# ECO reserve in channel S, west of the narrow macro's slice, over the south gap
set side [expr {sqrt($eco_reserve_area)}]
set reserve_x1 $narrow_x
set reserve_y0 [expr {$row_y(S1) + $macro_height + $macro_pin_keepout}]
create_blockage -region [list \
  [expr {$core_x + $reserve_x1 - $side}] [expr {$core_y + $reserve_y0}] \
  [expr {$core_x + $reserve_x1}] [expr {$core_y + $reserve_y0 + $side}]]
