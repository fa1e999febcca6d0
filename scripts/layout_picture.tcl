# Picture of the routed layout in LAYOUT_DEF: macros, cells by unit, marked cells and clock wiring.
# LAYOUT_WIDTH sets the picture's width in pixels (800 if unset). Cells that
# match LAYOUT_MARK (instance name patterns) or are named in the file
# LAYOUT_MARK_FILE (one name a line, # starts a comment) are drawn in colour 7.
# With LAYOUT_SITES (instance name patterns) and LAYOUT_MARGIN (um), one
# picture is written of each pattern's cells and that margin around them, as
# LAYOUT_IMAGE with the pattern's index before its extension, instead of the
# whole die.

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
if {[info exists ::env(LAYOUT_MARK)]} {
  foreach pattern $::env(LAYOUT_MARK) {
    if {[select -type Inst -name $pattern -highlight 7] == 0} {
      error "layout picture: no instance matches $pattern"
    }
  }
}
if {[info exists ::env(LAYOUT_MARK_FILE)]} {
  set marked 0
  set names [open $::env(LAYOUT_MARK_FILE)]
  foreach line [split [read $names] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "layout picture: no instance $name, named in $::env(LAYOUT_MARK_FILE)"
    }
    if {[select -type Inst -name $name -highlight 7] != 1} {
      error "layout picture: $name, named in $::env(LAYOUT_MARK_FILE), does not select one instance"
    }
    incr marked
  }
  close $names
  if {$marked == 0} {
    error "layout picture: $::env(LAYOUT_MARK_FILE) names no instance"
  }
  puts "layout picture: $marked cells of $::env(LAYOUT_MARK_FILE) marked"
}
gui::clear_selections

set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(LAYOUT_SITES)]} {
  # A square around each pattern's cells, as its own picture
  set index 0
  foreach pattern $::env(LAYOUT_SITES) {
    set box {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set inst_box [$inst getBBox]
        set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        if {$box eq {}} {
          set box $corners
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
            [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
      }
    }
    if {$box eq {}} {
      error "layout picture: no instance matches the site $pattern"
    }
    lassign $box x0 y0 x1 y1
    set side [expr {max($x1 - $x0, $y1 - $y0) / double($dbu) + 2 * $::env(LAYOUT_MARGIN)}]
    set cx [expr {($x0 + $x1) / 2.0 / $dbu}]
    set cy [expr {($y0 + $y1) / 2.0 / $dbu}]
    set area [list [expr {$cx - $side / 2}] [expr {$cy - $side / 2}] [expr {$cx + $side / 2}] [expr {$cy + $side / 2}]]
    set image [file rootname $::env(LAYOUT_IMAGE)]$index[file extension $::env(LAYOUT_IMAGE)]
    save_image -area $area -resolution [expr {$side / double($width)}] $image
    puts "layout picture: $pattern in [format {%.1f %.1f %.1f %.1f} {*}$area] um, $image"
    incr index
  }
} else {
  # The whole die
  set die [$block getDieArea]
  set die_um [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -area $die_um -resolution [expr {[lindex $die_um 2] / double($width)}] $::env(LAYOUT_IMAGE)
}
