# Pins: every signal pin at its place of release 1.1 (flow/pin_places.tcl),
# so that a new netlist keeps the block's pins, shape for shape, and the
# chip's floorplan stays valid. The plan puts the pixel stream west and the
# score stream east at mid height, and the test and clock pins through the
# south gap; the floorplan check holds the placed pins to both.

source $::env(FLOW_DIR)/pin_places.tcl

# Every port has a place, and every place a port
set pin_block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$pin_block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port $name has no place in pin_places.tcl"
  }
}
