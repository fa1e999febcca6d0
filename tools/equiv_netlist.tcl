# Netlists of one layout database for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Cells without signal pins (fill, decap) are left out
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

# The netlist as the layout holds it, scan chains stitched
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)

# The candidate lacks the scan outputs, as the reference does. Their nets stay
# as inner wires, driven by the last flop of each chain.
source [file join [file dirname [info script]] equiv_ports.tcl]
remove_equiv_ports $block $::env(EQUIV_REMOVED_PORTS) $::env(EQUIV_DB)
write_verilog -remove_cells $physical_cells $::env(EQUIV_CANDIDATE)
