# Synthesis of one flat level, driven by the make variables that tools.mk exports

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# Liberty at the slow corner, the macros' views last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Wires come from the kit's layers, not from a wire load model
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# Registers pair by name with the RTL, never hold their complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units that the floorplan places by region keep their borders, so that
# every cell of theirs carries the unit's path in its name. The FIFO stays
# flat, since the constraints find its synchronizers by flat names.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# The RTL's own clock gates are the only ones
set_clock_gating -off

read_slang -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Constraints may source the sign-off SDC procedures from their folder
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence check from the RTL to this netlist,
# and change nothing in it
file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

report_results > $report_dir/results.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
write_netlist -flat -paths $netlist
