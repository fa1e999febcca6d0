# Copies of the large clock gates

# A gate with a thousand registers behind it needs a tree a level or two
# deeper than its neighbours, which the tree builder balances only coarsely
# and which then sets the insertion delay. So each gate with more than
# gate_sinks registers gets copies, each with the same inputs, and every copy
# takes a group of its registers cut by location.
set gate_sinks 512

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

  # The gate keeps the first group and each other group gets a copy, each at
  # the middle of its group
  set copy_index 0
  foreach group $groups {
    if {$copy_index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copy_index]
      set copy_net [odb::dbNet_create $block [$gate getName]_copy_${copy_index}_net]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          [$driver findITerm $pin] connect $copy_net
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          [$driver findITerm $pin] connect [$iterm getNet]
        }
      }
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $driver setPlacementStatus PLACED
    $driver setSourceType TIMING
    incr copy_index
  }
  puts $gate_report [format "%-60s %5d sinks, %d copies, groups of %s" [$gate getName] \
    [llength $sinks] [expr {$copy_index - 1}] [join [lmap group $groups {llength $group}] " "]]
}
puts $gate_report "$gate_count clock gates, copies only for those listed"
close $gate_report
