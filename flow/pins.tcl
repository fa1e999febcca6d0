# Pins: pixel stream west and score stream east at mid height, test and clock pins through the south gap

set pin_low [expr {$core_y + $centre_middle - $pin_span_side / 2}]
set pin_high [expr {$core_y + $centre_middle + $pin_span_side / 2}]
set gap_low [expr {$core_x + [lindex $south_pins 0] + $macro_keepout}]
set gap_high [expr {$core_x + [lindex $south_pins 1] - $macro_keepout}]

# Every port belongs to exactly one side
set placed_ports {}
foreach {side patterns} [list left $pins_west right $pins_east bottom $pins_south] {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$side eq "bottom"} {
    set range "$gap_low-$gap_high"
  } else {
    set range "$pin_low-$pin_high"
  }
  set_io_pin_constraint -pin_names $names -region $side:$range
  set placed_ports [concat $placed_ports $names]
}
foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
    error "pins: port [get_full_name $port] has no side"
  }
}

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -corner_avoidance $macro_keepout
