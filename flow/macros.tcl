# Macro bands: line buffer along the north edge, column sums along the south edge

set line_buffer [find_macros {*}$line_buffer_macros]
set column_sums [find_macros {*}$column_sum_macros]
set column_sum_last [find_macros {*}$column_sum_narrow]
if {[llength $line_buffer] != 9 || [llength $column_sums] != 9 || [llength $column_sum_last] != 1} {
  error "macros: expected 9 line-buffer, 9 + 1 column-sum macros, found\
    [llength $line_buffer], [llength $column_sums] + [llength $column_sum_last]"
}
set all_macros [concat $line_buffer $column_sums $column_sum_last]

set wide_master [$block_db findMaster [lindex $line_buffer_macros 0]]
set narrow_master [$block_db findMaster [lindex $column_sum_narrow 0]]
set macro_width [expr {[$wide_master getWidth] / double($dbu)}]
set macro_height [expr {[$wide_master getHeight] / double($dbu)}]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]

# Three columns of macros with four equal corridors, at the core's ends too
set corridor [expr {($core_width - 3 * $macro_width) / 4.0}]
if {$corridor < $corridor_least} {
  error [format "macros: corridors of %.1f um, less than %.1f um" $corridor $corridor_least]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Column k starts at the core's left edge plus k macros and k + 1 corridors
for {set column 0} {$column < 3} {incr column} {
  set column_x($column) [snap [expr {$corridor + $column * ($macro_width + $corridor)}] $site_width]
}

# Rows from the core's bottom edge, on whole placement rows
set row_y(S1) 0.0
set row_y(S2) [snap [expr {$macro_height + $channel_south}] $row_height]
set row_y(S3) [snap [expr {$row_y(S2) + $macro_height + $back_to_back}] $row_height]
set row_y(N1) [expr {floor(($core_height - $macro_height) / $row_height) * $row_height}]
set row_y(N2) [expr {floor(($row_y(N1) - $channel_north - $macro_height) / $row_height) * $row_height}]
set row_y(N3) [expr {floor(($row_y(N2) - $back_to_back - $macro_height) / $row_height) * $row_height}]

# Pins are on the macro's bottom edge at R0 and on its top edge at MX
array set row_orientation {N1 R0 N2 MX N3 R0 S3 MX S2 R0 S1 MX}

# Word bits: cs0..cs5 hold [383:0], cs9 [395:384], cs6..cs8 [587:396].
# Row S3 holds cs6..cs8, so no field leaves it. The chain cs0..cs5, cs9 snakes
# through channel S: cs0 (S1) faces cs1, cs1..cs3 stand side by side in S2,
# cs3 faces cs4 (S1), and cs4, cs5 and cs9 stand side by side in S1.
set placement {}
foreach row {N1 N2 N3} {
  for {set column 0} {$column < 3} {incr column} {
    lappend placement [lindex $line_buffer 0] $row $column_x($column)
    set line_buffer [lrange $line_buffer 1 end]
  }
}
foreach {index column} {6 0 7 1 8 2} {
  lappend placement [lindex $column_sums $index] S3 $column_x($column)
}
foreach {index column} {1 0 2 1 3 2} {
  lappend placement [lindex $column_sums $index] S2 $column_x($column)
}

# Row S1: cs9 right after corridor 1, then cs5 and cs4, pushed west only as
# far as the core's east edge needs. cs0 stays under cs1 unless the south gap
# needs it further west. The gap between cs0 and cs9 lies under corridor 1.
set s1_length [expr {$narrow_width + 2 * $macro_spacing + 2 * $macro_width}]
set narrow_x [expr {floor(min($column_x(1), $core_width - $s1_length) / $site_width) * $site_width}]
set cs5_x [snap [expr {$narrow_x + $narrow_width + $macro_spacing}] $site_width]
set cs4_x [snap [expr {$cs5_x + $macro_width + $macro_spacing}] $site_width]
set cs0_x [expr {min($column_x(0), floor(($narrow_x - $south_gap_least - $macro_width) / $site_width) * $site_width)}]
set south_gap [list [expr {$cs0_x + $macro_width}] $narrow_x]
lappend placement [lindex $column_sums 0] S1 $cs0_x
lappend placement [lindex $column_sum_last 0] S1 $narrow_x
lappend placement [lindex $column_sums 5] S1 $cs5_x
lappend placement [lindex $column_sums 4] S1 $cs4_x

if {$cs0_x < 0 || $cs4_x + $macro_width > $core_width} {
  error "macros: row S1 does not fit the core"
}
set corridor_x0 [expr {$column_x(0) + $macro_width}]
set corridor_x1 $column_x(1)
set south_pins [list [expr {max($cs0_x + $macro_width, $corridor_x0)}] [expr {min($narrow_x, $corridor_x1)}]]
set overlap [expr {[lindex $south_pins 1] - [lindex $south_pins 0]}]
if {$overlap < min($south_gap_least, $corridor)} {
  error [format "macros: the south gap meets corridor 1 over %.1f um only" $overlap]
}
if {$cs4_x > $column_x(2) + $macro_width || $cs0_x + $macro_width < $column_x(0)} {
  error "macros: cs4 or cs0 no longer faces its neighbour across channel S"
}

set macro_report [open $report_dir/macros.rpt w]
puts $macro_report [format "corridor %.2f um, south gap x %.2f to %.2f um, south pins x %.2f to %.2f um (die)" \
  $corridor [expr {$core_x + [lindex $south_gap 0]}] [expr {$core_x + [lindex $south_gap 1]}] \
  [expr {$core_x + [lindex $south_pins 0]}] [expr {$core_x + [lindex $south_pins 1]}]]
puts $macro_report [format "%-45s %-4s %-3s %10s %10s" instance row ori x_um y_um]
foreach {name row x} $placement {
  set x [expr {$core_x + $x}]
  set y [expr {$core_y + $row_y($row)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $row_orientation($row) -exact
  [$block findInst $name] setPlacementStatus FIRM
  set macro_row($name) $row
  puts $macro_report [format "%-45s %-4s %-3s %10.2f %10.2f" $name $row $row_orientation($row) $x $y]
}
close $macro_report

# Rows stop short of every macro edge
cut_rows -halo_width_x $macro_pin_keepout -halo_width_y $macro_pin_keepout

# Cells stay clear of the edges without pins
foreach name $all_macros {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set k $macro_keepout
  create_blockage -region [list [expr {$x0 - $k}] $y0 $x0 $y1]
  create_blockage -region [list $x1 $y0 [expr {$x1 + $k}] $y1]
  if {$row_orientation($macro_row($name)) eq "R0"} {
    set far_edge [list $x0 $y1 $x1 [expr {$y1 + $k}]]
  } else {
    set far_edge [list $x0 [expr {$y0 - $k}] $x1 $y0]
  }
  lassign $far_edge fx0 fy0 fx1 fy1
  set fy0 [expr {max($fy0, $core_y)}]
  set fy1 [expr {min($fy1, $core_y + $core_height)}]
  if {$fy1 > $fy0} {
    create_blockage -region [list $fx0 $fy0 $fx1 $fy1]
  }
}
