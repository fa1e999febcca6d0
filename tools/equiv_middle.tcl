# The synthesized netlist without the scan outputs, the golden of the
# equivalence check's second job. Their nets stay as inner wires.

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_verilog $::env(EQUIV_MIDDLE)
link_design $::env(EQUIV_TOP)
set block [ord::get_db_block]

foreach name $::env(EQUIV_REMOVED_PORTS) {
  set removed 0
  foreach port [$block getBTerms] {
    set port_name [$port getName]
    if {$port_name eq $name || [string first "$name\[" $port_name] == 0} {
      odb::dbBTerm_destroy $port
      incr removed
    }
  }
  if {$removed == 0} {
    error "no port $name in $::env(EQUIV_MIDDLE)"
  }
}
write_verilog $::env(EQUIV_MIDDLE_CUT)
