# Hand-off views of a routed database, one step a session (VIEWS_STEP)

set step $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set design_top $::env(FLOW_TOP)
file mkdir $views_dir $work_dir

read_db $::env(VIEWS_DB)

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Extraction rules of the max and min corners: the flow's nominal rules, each
# layer scaled by the kit's own spread between its corner and nominal rule
# sets. Resistance takes the ratio of the layer's sheet resistance tables,
# capacitance the mean ratio over its coupling and fringe entries.
proc corner_factors {kit_nominal kit_corner} {
  set nominal_lines [split [read_file $kit_nominal] \n]
  set corner_lines [split [read_file $kit_corner] \n]
  if {[llength $nominal_lines] != [llength $corner_lines]} {
    error "views: $kit_nominal and $kit_corner differ in length"
  }
  set layer ""
  set table ""
  foreach nominal $nominal_lines corner $corner_lines {
    if {[regexp {^Metal (\d+) (\S+)} $nominal -> layer table]} {
      if {$nominal ne $corner} {
        error "views: the rule sets differ in their tables at '$nominal'"
      }
      continue
    }
    if {[llength $nominal] != 4 || ![string is double -strict [lindex $nominal 3]]} {
      continue
    }
    if {$table eq "RESOVER"} {
      if {[lindex $nominal 3] > 0} {
        lappend resistance($layer) [expr {[lindex $corner 3] / [lindex $nominal 3]}]
      }
      continue
    }
    foreach column {1 2} {
      if {[lindex $nominal $column] > 1e-9} {
        lappend capacitance($layer) [expr {[lindex $corner $column] / [lindex $nominal $column]}]
      }
    }
  }
  set factors {}
  foreach layer [lsort -integer [array names resistance]] {
    set r [expr {[tcl::mathop::+ {*}$resistance($layer)] / [llength $resistance($layer)]}]
    set c [expr {[tcl::mathop::+ {*}$capacitance($layer)] / [llength $capacitance($layer)]}]
    dict set factors $layer [list $r $c]
  }
  return $factors
}

proc write_scaled_rules {nominal factors out} {
  set channel [open $out w]
  set layer ""
  set table ""
  foreach line [split [read_file $nominal] \n] {
    if {[regexp {^Metal (\d+) (\S+)} $line -> layer table]} {
      puts $channel $line
      continue
    }
    if {[llength $line] == 4 && [string is double -strict [lindex $line 3]] && [dict exists $factors $layer]} {
      lassign [dict get $factors $layer] r c
      lassign $line distance coupling fringe resistance
      if {$table ne "RESOVER"} {
        set coupling [expr {$coupling * $c}]
        set fringe [expr {$fringe * $c}]
      }
      set line [format "%s %.6g %.6g %.6g" $distance $coupling $fringe [expr {$resistance * $r}]]
    }
    puts $channel $line
  }
  close $channel
}

# Parasitics of one extraction corner
if {$step eq "spef"} {
  set corner $::env(VIEWS_RC)
  set rules $::env(VIEWS_RC_RULES)
  if {$corner ne "nom"} {
    set kit_rules $::env(VIEWS_KIT_RULES)
    set factors [corner_factors $kit_rules/ihp-sg13g2.nom.magic.rules $kit_rules/ihp-sg13g2.$corner.magic.rules]
    set report [open $work_dir/rc_$corner.rpt w]
    puts $report [format "%-8s %10s %10s" layer resistance capacitance]
    dict for {layer pair} $factors {
      puts $report [format "%-8s %10.4f %10.4f" $layer {*}$pair]
    }
    close $report
    set rules $work_dir/rules_$corner.rules
    write_scaled_rules $::env(VIEWS_RC_RULES) $factors $rules
  }
  extract_parasitics -ext_model_file $rules
  write_spef $::env(VIEWS_SPEF)
  exit
}

# Timing model of one corner, with only that corner's libraries loaded, so
# that no arc takes its delays from another corner
if {$step eq "model"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODEL_SDC)
  report_parasitic_annotation
  write_timing_model -library_name ${design_top}_$::env(VIEWS_CORNER) -cell_name $design_top $::env(VIEWS_LIBERTY)
  exit
}

# Abstract, netlist and the constraints of every mode
if {$step ne "layout"} {
  error "views: unknown step $step"
}

# Every layer in use is blocked over the whole die, TopMetal2 stays free
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

# Cells without signal pins (fill) are left out
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/$design_top.v

# Constraints of every mode as the routed block is timed, with the port
# delays that count from the tree's mean arrival written against a register's
# clock pin
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach {mode sdc} $::env(VIEWS_MODES) {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $::env(VIEWS_MODES) {
  write_sdc -mode $mode -no_timestamp $views_dir/[file tail $sdc]
}
