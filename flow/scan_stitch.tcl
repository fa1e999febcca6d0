# Scan stitch by location, after the first global placement: eight chains of
# nearly equal length. Chains 0 to 6 hold clk_core flops only; the last chain
# starts with the clk_mem flops and goes on into clk_core flops behind a lockup
# latch that clk_mem holds while it is high.

# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $clock_gate_cell} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order over a set of flops: up the west half in bands, down the east half
proc chain_order {insts band} {
  if {[llength $insts] == 0} {
    return {}
  }
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [centre_of $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set level [expr {$y / $band}]
    if {$x < $middle} {
      set leg 0
      set position [expr {($level % 2) ? -$x : $x}]
    } else {
      set leg 1
      set level [expr {-$level}]
      set position [expr {($level % 2) ? $x : -$x}]
    }
    lappend keyed [list $leg $level $position $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# The net on an output, made anew where the output was unused
proc net_of {iterm} {
  global scan_new_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_[incr scan_new_nets]]
    $iterm connect $net
  }
  return $net
}
set scan_new_nets 0

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Flops by the clock that reaches them; spare flops join the chains last
set main_flops {}
set mixed_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  set flop_clock([$inst getName]) $source
  if {[string match spare_* [$inst getName]]} {
    if {$source ne $scan_clock_main} {
      error "scan stitch: spare flop [$inst getName] is clocked from '$source'"
    }
    lappend spare_flops $inst
  } elseif {$source eq $scan_clock_main} {
    lappend main_flops $inst
  } elseif {$source eq $scan_clock_mixed} {
    lappend mixed_flops $inst
  } else {
    error "scan stitch: [$inst getName] is clocked from '$source'"
  }
}

# First stages of synchronizers: by name, or fed straight from the other clock
proc first_stage {inst} {
  global synchronizer_first_stages flop_clock
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![info exists flop_clock([$driver getName])]} {
    return 0
  }
  return [expr {$flop_clock([$driver getName]) ne $flop_clock([$inst getName])}]
}

# Chain lengths, within one flop of each other, which balances them by construction
set total [expr {[llength $main_flops] + [llength $mixed_flops]}]
set chain_size {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_size [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
set last_chain [expr {$scan_chains - 1}]
set mixed_core [expr {[lindex $chain_size $last_chain] - [llength $mixed_flops]}]
if {$mixed_core < 1} {
  error "scan stitch: [llength $mixed_flops] clk_mem flops do not fit one chain"
}

# Strips from west to east; the mixed chain's clk_core part is the east strip, by the FIFO
set by_x {}
foreach inst $main_flops {
  lappend by_x [list [lindex [centre_of $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set band [expr {round($scan_band_height * $dbu)}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$chain == $last_chain ? $mixed_core : [lindex $chain_size $chain]}]
  set strip {}
  foreach entry [lrange $by_x $start [expr {$start + $size - 1}]] {
    lappend strip [lindex $entry 1]
  }
  set start [expr {$start + $size}]
  set chain_flops($chain) [chain_order $strip $band]
}
set mixed_order [chain_order $mixed_flops $band]

# Lockup latch between the two clocks, reset pin tied high
set last_mixed [lindex $mixed_order end]
set latch [odb::dbInst_create $block [$block_db findMaster $scan_lockup_latch] scan_lockup_latch]
set tie [odb::dbInst_create $block [$block_db findMaster [lindex $scan_tie_high 0]] scan_lockup_tie]
lassign [centre_of $last_mixed] lx ly
foreach cell [list $latch $tie] {
  $cell setLocation $lx $ly
  $cell setPlacementStatus PLACED
}
[$latch findITerm D] connect [net_of [$last_mixed findITerm Q]]
[$latch findITerm GATE_N] connect [[$last_mixed findITerm CLK] getNet]
[$latch findITerm RESET_B] connect [net_of [$tie findITerm [lindex $scan_tie_high 1]]]

# No chain may end on a synchronizer's first stage: swap it with an earlier flop
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops $chain_flops($chain)
  set end [expr {[llength $flops] - 1}]
  for {set other $end} {$other >= 0 && [first_stage [lindex $flops $other]]} {incr other -1} {
  }
  if {$other < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  if {$other != $end} {
    set moved [lindex $flops $other]
    set flops [lreplace $flops $other $other]
    lappend flops $moved
  }
  set chain_flops($chain) $flops
}

# Each spare flop follows the nearest clk_core flop of the chains, so that
# the order of the design's own flops stays as it is without spares
set spare_after {}
foreach spare $spare_flops {
  lassign [centre_of $spare] sx sy
  set best ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst $chain_flops($chain) {
      lassign [centre_of $inst] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  dict lappend spare_after $best $spare
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  foreach inst $chain_flops($chain) {
    lappend flops $inst
    if {[dict exists $spare_after $inst]} {
      lappend flops {*}[dict get $spare_after $inst]
    }
  }
  set chain_flops($chain) $flops
}

# Old drivers of the scan outputs, tied low in the RTL
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no port $scan_out_port\[$chain\]"
  }
  if {[$port getNet] ne "NULL"} {
    lappend old_nets [$port getNet]
    $port disconnect
  }
}

# Wire each chain: scan_in, SCD to Q along the order, scan_out
set chain_file [open $build_dir/scan_chains.txt w]
set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %7s %-8s %-40s %-40s" chain length clocks first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$scan_port eq "NULL"} {
    error "scan stitch: no port $scan_in_port\[$chain\]"
  }
  set previous [$scan_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_port connect $previous
  }
  set cells {}
  if {$chain == $last_chain} {
    foreach inst $mixed_order {
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q]]
      lappend cells [$inst getName]
    }
    set previous [net_of [$latch findITerm Q]]
    lappend cells [$latch getName]
  }
  foreach inst $chain_flops($chain) {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q]]
    lappend cells [$inst getName]
  }
  [$block findBTerm "$scan_out_port\[$chain\]"] connect $previous
  puts $chain_file "chain $chain [llength $cells]"
  foreach name $cells {
    puts $chain_file "  $name"
  }
  set clocks [expr {$chain == $last_chain ? "mem+core" : "core"}]
  puts $chain_report [format "%-6d %7d %-8s %-40s %-40s" $chain [expr {[llength $cells] - ($chain == $last_chain)}] \
    $clocks [lindex $cells 0] [lindex $cells end]]
}
close $chain_file

# Drop the tie cells that drove nothing but the scan outputs
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {[llength $chain_flops($chain)] + ($chain == $last_chain ? [llength $mixed_flops] : 0)}]
}
set shortest [tcl::mathfunc::min {*}$sizes]
set longest [tcl::mathfunc::max {*}$sizes]
puts $chain_report [format "flops %d (clk_core %d, clk_mem %d), longest %d, shortest %d, spread %.1f%%" \
  $total [llength $main_flops] [llength $mixed_flops] $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}]]
if {[llength $spare_flops] > 0} {
  puts $chain_report "spare flops [llength $spare_flops], each after the nearest clk_core flop of the chains"
}
close $chain_report
