# Power grid: Metal1 rails, TopMetal1 straps over the whole die as the block's
# supply pins, and Metal5 straps over the macros only, across their Metal4 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and top straps; no Metal5 over the channels and the centre
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Each macro: Metal5 across the VDD!, VDDARRAY! and VSS! columns on Metal4.
# The halo is 0 because a wider one left the rail beside each macro without
# a via up to TopMetal1, and those cells then saw a 9% drop.
set macro_masters [lsort -unique [list [lindex $line_buffer_macros 0] [lindex $column_sum_narrow 0]]]
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary \
  -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
