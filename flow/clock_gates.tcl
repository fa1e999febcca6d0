# Buffers behind the large clock gates

# A gate with a thousand registers behind it needs a tree a level or two
# deeper than its neighbours, which the tree builder balances only coarsely
# and which then sets the insertion delay. So the registers of each gate with
# more than gate_sinks of them are cut by location into groups, and each
# group gets a buffer of its own behind the gate. Copies of the gate would
# save that buffer's delay, but a copy has no partner in the RTL, and the
# equivalence check of the routed netlist then finds no answer.
set gate_sinks 512
set gate_group_buffer sg13g2_buf_8

# Halves of a list of {x y iterm} along its wider side
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set gate_report [open $report_dir/clock_gates.rpt w]
set gate_count 0
set gate_groups 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set output_net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  incr gate_count
  if {[llength $sinks] <= $gate_sinks} {
    continue
  }

  # Groups by halving until each is small enough
  set groups [list $sinks]
  set halved 1
  while {$halved} {
    set halved 0
    set next {}
    foreach group $groups {
      if {[llength $group] > $gate_sinks} {
        lappend next {*}[split_sinks $group]
        set halved 1
      } else {
        lappend next $group
      }
    }
    set groups $next
  }

  # One buffer a group, at the middle of its group
  set buffer_master [$block_db findMaster $gate_group_buffer]
  set group_index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $buffer_master clock_gate_group_[incr gate_groups]]
    set group_net [odb::dbNet_create $block [$buffer getName]_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm X] connect $group_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    incr group_index
  }
  puts $gate_report [format "%-60s %5d sinks, %d buffers, groups of %s" [$gate getName] \
    [llength $sinks] $group_index [join [lmap group $groups {llength $group}] " "]]
}
puts $gate_report "$gate_count clock gates, group buffers only behind those listed"
close $gate_report
