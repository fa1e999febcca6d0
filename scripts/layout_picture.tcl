# Picture of the routed layout in LAYOUT_DEF: macros, cells by unit, ECO reserves and clock wiring

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros, clock wiring, placement blockages; no other wires or fill
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Tracks/*" visible false

# Units in the highlight colours 1 to 6, the clock trunk in colour 0
set group 1
foreach pattern {u_input.* u_line_buffer.* u_column_sum.* u_covariance.* u_solver.* u_fifo.*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}
select -type Inst -name u_output.* -highlight 6
select -type Net -name clock_* -highlight 0
gui::clear_selections

# The whole die, about 800 pixels wide
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_um [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $die_um -resolution [expr {[lindex $die_um 2] / 800.0}] $::env(LAYOUT_IMAGE)
