# Libraries, settings and wire models shared by every stage

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_TOOL_HOOKS)

set build_dir $::env(FLOW_BUILD)
set report_dir $::env(FLOW_REPORTS)
set design_top $::env(FLOW_TOP)
file mkdir $report_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Wire resistance and capacitance of the kit's layers
source $::env(RC_SETTINGS)

set block_db [ord::get_db]

# Instance names as written in the netlist, without the database's escapes
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}
set dbu [$block_db getDbuPerMicron]

# Macros of one master under one instance path, in index order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
