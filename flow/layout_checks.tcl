# Figures of the finished layout for the layout check (scripts/check_layout.py),
# one a line in reports/STAGE/layout_checks.rpt: a figure that is not written
# counts as a check that could not run
proc write_layout_checks {report_dir} {
  set block [ord::get_db_block]

  # Router's own check of the final wiring
  drt::check_drc -output_file $report_dir/final_drc.rpt
  set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]

  set checks [open $report_dir/layout_checks.rpt w]
  puts $checks "antenna_violations $antenna_nets"
  puts $checks "wiring_faults [wiring_fault_count $report_dir/wiring.rpt]"

  # Signal nets with two or more pins and no wire
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $checks "unrouted_nets $unrouted"

  # A net and a cell of one name make the written netlist unreadable
  set cell_names {}
  foreach inst [$block getInsts] {
    dict set cell_names [$inst getName] 1
  }
  set clashes 0
  foreach net [$block getNets] {
    if {[dict exists $cell_names [$net getName]]} {
      incr clashes
    }
  }
  puts $checks "name_clashes $clashes"

  # Supplies: every shape and every cell's supply pin joined to the grid
  foreach supply {VDD VSS} {
    set faults [catch {check_power_grid -net $supply -error_file $report_dir/grid_$supply.rpt} message]
    puts $checks "supply_faults_$supply $faults"
  }

  # Legal placement of cells and macros
  set placement_faults [catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt}]
  puts $checks "placement_faults $placement_faults"

  # Gaps in the constraints of both modes: endpoints without a check,
  # unclocked or doubly clocked registers, loops
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    > $report_dir/check_setup.rpt
  close $checks
}

# GDS: the kit's layouts of every cell and macro in place of their LEF views
# The finished DEF's wiring statements, net by net, in an order in which a
# reader joins them (flow/def_wire_order.py); the wires stay the same
proc order_def_wires {def report} {
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/def_wire_order.py $def --report $report >@ stdout 2>@ stderr
}

proc write_layout_gds {def gds top} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2
  set cell_layouts [list $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach lef $::env(MACRO_LEFS) {
    lappend cell_layouts $kit/libs.ref/sg13g2_sram/gds/[file rootname [file tail $lef]].gds
  }
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/merge_gds.py \
    --def $def --top $top \
    --lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) \
    --gds {*}$cell_layouts --map $kit/libs.tech/klayout/tech/sg13g2.map \
    --out $gds >@ stdout 2>@ stderr
}
