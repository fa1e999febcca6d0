# Clock leaves of at most six sinks at the two ECO reserves, for new flops

set eco_leaf_sinks 6
set eco_leaf_count 5
set eco_move_reach 150.0
set eco_copy_buffer sg13g2_buf_4
set max_clock_fanout 8

# The reserves are the placement blockages of the reserve's size
set reserve_side [expr {sqrt($eco_reserve_area)}]
set reserves {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [expr {[$box getDX] / double($dbu)}]
  set height [expr {[$box getDY] / double($dbu)}]
  if {abs($width - $reserve_side) < 1.0 && abs($height - $reserve_side) < 1.0} {
    lappend reserves $box
  }
}
if {[llength $reserves] != 2} {
  error "ECO leaves: found [llength $reserves] reserves of [format %.1f $reserve_side] um square, not two"
}

# Distance in microns from a point in database units to a box
proc reserve_distance {x y box} {
  global dbu
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {($dx + $dy) / double($dbu)}]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets for the ECO: clock nets whose loads are all registers, on the
# free-running clock, since a new flop behind a gate would need its enable
proc is_leaf {net} {
  global clock_gate_cell
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && (![$master isSequential] || [$master getName] eq $clock_gate_cell)} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return 1
}

# Clock port at the root of a leaf, through its buffers
proc clock_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
  }
  set ports [$net getBTerms]
  if {[llength $ports] == 0} {
    return ""
  }
  return [[lindex $ports 0] getName]
}

set eco_report [open $report_dir/clock_eco_leaves.rpt w]
set reserve_index 0
foreach box $reserves {
  incr reserve_index
  # The leaves whose nearest sinks lie nearest the reserve
  set nearest {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![is_leaf $net]} {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set sink_distance [reserve_distance {*}[iterm_centre $iterm] $box]
        if {$distance eq "" || $sink_distance < $distance} {
          set distance $sink_distance
        }
      }
    }
    lappend nearest [list $distance $net]
  }
  set leaves [lrange [lsort -real -index 0 $nearest] 0 [expr {$eco_leaf_count - 1}]]
  set chosen [lmap leaf $leaves {lindex $leaf 1}]

  foreach leaf $leaves {
    lassign $leaf distance net
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list [reserve_distance {*}[iterm_centre $iterm] $box] $iterm]
      }
    }
    set count [llength $sinks]
    if {$count <= $eco_leaf_sinks} {
      puts $eco_report [format "reserve %d: %s, %.1f um away, %d sinks" $reserve_index [$net getName] $distance $count]
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set driver_input [$driver findITerm A]
    set room 0
    if {$driver_input ne "NULL"} {
      set parent [$driver_input getNet]
      set room [expr {[llength [$parent getITerms]] - 1 < $max_clock_fanout}]
    }
    set by_distance [lsort -real -index 0 $sinks]

    # A leaf with more is split by a copy of its driver on the same parent.
    # Where the parent is full or the driver is a clock gate, the farthest
    # extra sinks go to the nearest leaves with room, at the depth they had.
    if {!$room} {
      foreach sink [lrange $by_distance $eco_leaf_sinks end] {
        set iterm [lindex $sink 1]
        lassign [iterm_centre $iterm] x y
        set best ""
        set root [clock_root $net]

        # A sink moves only to a leaf of its own clock
        foreach candidate $nearest {
          set other [lindex $candidate 1]
          if {[lsearch -exact $chosen $other] >= 0 || [llength [$other getITerms]] - 1 >= $max_clock_fanout} {
            continue
          }
          if {$root eq "" || [clock_root $other] ne $root} {
            continue
          }
          set other_box [[[$other getFirstOutput] getInst] getBBox]
          set reach [expr {(abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)) / double($dbu)}]
          if {$best eq "" || $reach < $best_reach} {
            set best $other
            set best_reach $reach
          }
        }
        if {$best ne "" && $best_reach <= $eco_move_reach} {
          $iterm disconnect
          $iterm connect $best
          puts $eco_report [format "reserve %d: %s, %.1f um away, a sink moves %.1f um to %s" \
            $reserve_index [$net getName] $distance $best_reach [$best getName]]
        }
      }
    }
    set left [lsort -real -index 0 [lmap sink $sinks {expr {[[lindex $sink 1] getNet] eq $net ? $sink : [continue]}}]]
    if {[llength $left] <= $eco_leaf_sinks} {
      continue
    }

    # A copy of the driver takes the far half: beside it on its parent, or a
    # buffer below it, one level deeper, where neither served
    set far [lrange $left [expr {[llength $left] / 2}] end]
    set copy_master [$block_db findMaster $eco_copy_buffer]
    if {$room} {
      set copy_master [$driver getMaster]
    } else {
      set parent $net
    }
    set copy_name [$driver getName]_eco
    set copy [odb::dbInst_create $block $copy_master $copy_name]
    [$copy findITerm A] connect $parent
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    set copy_x 0
    set copy_y 0
    foreach sink $far {
      set iterm [lindex $sink 1]
      lassign [iterm_centre $iterm] x y
      incr copy_x $x
      incr copy_y $y
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$copy_x / [llength $far]}] [expr {$copy_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    puts $eco_report [format "reserve %d: %s, %.1f um away, split %s: %d sinks stay, %d go to %s" \
      $reserve_index [$net getName] $distance [expr {$room ? "beside" : "below"}] \
      [expr {[llength $left] - [llength $far]}] [llength $far] $copy_name]
  }
}
close $eco_report
