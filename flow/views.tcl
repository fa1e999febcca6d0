# Hand-off views of a routed database, one step a session (VIEWS_STEP)

set step $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set design_top $::env(FLOW_TOP)
file mkdir $views_dir $work_dir

# Parasitics of the three extraction corners, from the finished DEF. Sign-off
# extracts once with the flow's rules and the kit's high-resistance via
# figures, and its max and min corners scale every capacitance and keep the
# nominal resistance. The views follow it, so that the chip times the block on
# the parasitics that signed it off.
if {$step eq "spef"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
  foreach {layer ohms} $::env(VIEWS_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)

  # adjust_rc scales the extraction as it came, not the last adjustment.
  # Each entry: corner, capacitance factor, resistance factor, file.
  foreach {corner factor res_factor spef} $::env(VIEWS_RC_SCALES) {
    adjust_rc -res_factor $res_factor -cc_factor $factor -gndc_factor $factor
    write_spef $spef
    puts "views: parasitics of the $corner corner, capacitance $factor and resistance $res_factor times nominal, in $spef"
  }
  exit
}

read_db $::env(VIEWS_DB)

# Timing model of one mode at one corner, with only that corner's libraries
# loaded, so that no arc takes its delays from another corner
if {$step eq "model"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODEL_SDC)
  report_parasitic_annotation
  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design_top $::env(VIEWS_LIBERTY)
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
