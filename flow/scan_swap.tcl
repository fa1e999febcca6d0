# Scan swap: every flop becomes its scan twin, with the scan enable on SCE

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: port $scan_enable_port has no net"
}

# The scan twin has two more pins, so each flop is made anew under its own name
array set scan_twin $scan_flops
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![info exists scan_twin($flop)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$block_db findMaster $scan_twin($flop)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  incr swapped
}

# Flops that the map misses would leave holes in the chains
set missed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $name] && $name ne $clock_gate_cell} {
    puts "scan swap: no scan twin for [$inst getName] ([$master getName])"
    incr missed
  }
}
if {$missed > 0} {
  error "scan swap: $missed flops have no scan twin"
}

set swap_report [open $report_dir/scan_swap.rpt w]
puts $swap_report "$swapped flops swapped to scan flops, SCE on $scan_enable_port"
close $swap_report
