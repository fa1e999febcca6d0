# A timing session on a routed block: its database, one corner's libraries,
# its parasitics and one mode's constraints, with the clock tree built
proc load_routed_block {db libs spef sdc} {
  read_db $db
  foreach lib $libs {
    read_liberty $lib
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
}
