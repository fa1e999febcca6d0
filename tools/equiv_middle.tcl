# The synthesized netlist without the scan outputs, the golden of the
# equivalence check's second job. Their nets stay as inner wires.

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_verilog $::env(EQUIV_MIDDLE)
link_design $::env(EQUIV_TOP)
set block [ord::get_db_block]

source [file join [file dirname [info script]] equiv_ports.tcl]
remove_equiv_ports $block $::env(EQUIV_REMOVED_PORTS) $::env(EQUIV_MIDDLE)
write_verilog $::env(EQUIV_MIDDLE_CUT)
