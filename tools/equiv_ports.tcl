# Ports that the equivalence check's designs leave out (the scan outputs):
# each named port, or every bit of a bus of that name, leaves the block, and
# its net stays as an inner wire. A name that matches no port is an error.
proc remove_equiv_ports {block names source} {
  foreach name $names {
    set removed 0
    foreach port [$block getBTerms] {
      set port_name [$port getName]
      if {$port_name eq $name || [string first "$name\[" $port_name] == 0} {
        odb::dbBTerm_destroy $port
        incr removed
      }
    }
    if {$removed == 0} {
      error "no port $name in $source"
    }
  }
}
