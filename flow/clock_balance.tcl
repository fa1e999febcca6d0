# Tap balance and macro lead of clk_core, at the slow corner

# The routed lead of the lowest macro came out up to 0.19 ns below this
# estimate (1.068 ns estimated, 0.880 ns routed, against the clock report's
# floor of 0.90 ns), and the pads come in steps of about 0.1 ns, so the
# target stands 0.3 ns above the floor
set macro_lead_target 1.2
set insertion_budget 2.85
set pad_limit 4

# A pad's delay, first guessed and then taken from the rounds
set pad_delay 0.1

# Clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  global clock_gate_cell
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq $clock_gate_cell} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean and latest late clock arrival over the sinks below a net
proc tap_latency {net} {
  set total 0.0
  set latest 0.0
  set count 0
  foreach iterm [clock_sinks $net] {
    set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no timed clock pin below [$net getName]"
  }
  return [list [expr {$total / $count}] $latest]
}

# One pad buffer in front of the buffer that drives a tap net
proc pad_tap {net} {
  global block dbu
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  set feed [$input getNet]
  set count 1
  while {[$block findInst [$driver getName]_pad_$count] ne "NULL"} {
    incr count
  }
  set location [$driver getLocation]
  $input disconnect
  set padded [trunk_buffer [$driver getName]_pad_$count \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $feed]
  $input connect $padded
}

proc refresh_latencies {} {
  detailed_placement
  estimate_parasitics -placement
}

set balance_report [open $report_dir/clock_balance.rpt w]
foreach {name net} [concat $clock_taps $macro_taps] {
  set driver [[$net getFirstOutput] getInst]
  puts $balance_report [format "trunk arrival at tap %-12s %.3f ns" $name [get_property [get_pins [$driver getName]/X] arrival_max_rise]]
}

# Pads in front of the early taps of a group, up to the latest of them. A
# group is balanced by its latest sinks (measure 1) or by their mean (0).
proc balance_taps {taps measure} {
  global balance_report pad_limit pad_delay
  for {set round 0} {$round < $pad_limit} {incr round} {
    set latest 0.0
    foreach {name net} $taps {
      set latency($name) [lindex [tap_latency $net] $measure]
      set latest [expr {max($latest, $latency($name))}]
    }
    puts $balance_report [format "round %d: %s" $round [join [lmap {name net} $taps {format "%s %.3f" $name $latency($name)}] ", "]]
    set pads 0
    foreach {name net} $taps {
      set count($name) [expr {int(($latest - $latency($name)) / $pad_delay + 0.2)}]
      for {set pad 0} {$pad < $count($name)} {incr pad} {
        pad_tap $net
      }
      incr pads $count($name)
    }
    if {$pads == 0} {
      return
    }
    refresh_latencies
    set gain 0.0
    foreach {name net} $taps {
      set gain [expr {$gain + [lindex [tap_latency $net] $measure] - $latency($name)}]
    }
    set pad_delay [expr {$gain / $pads}]
  }
}

# Mean over the sinks of a group of taps
proc group_latency {taps} {
  set total 0.0
  set count 0
  foreach {name net} $taps {
    set sinks [llength [clock_sinks $net]]
    set total [expr {$total + [lindex [tap_latency $net] 0] * $sinks}]
    incr count $sinks
  }
  return [expr {$total / $count}]
}

# The register taps meet at their latest sinks, which set the insertion
# delay; the macros of each line are alike, so their mean serves
balance_taps $clock_taps 1
balance_taps $macro_taps 0

# Macro lead over the mean of the register leaves. The macro taps get pads
# where the lead is too long; where it is too short the register taps do,
# but only up to insertion_budget, which keeps room under the 3.0 ns limit
# for the routed wires.
for {set round 0} {$round < $pad_limit} {incr round} {
  set register_latency [group_latency $clock_taps]
  set macro_latency [group_latency $macro_taps]
  set lead [expr {$register_latency - $macro_latency}]
  set insertion 0.0
  foreach {name net} $clock_taps {
    set insertion [expr {max($insertion, [lindex [tap_latency $net] 1])}]
  }
  puts $balance_report [format "lead round %d: registers %.3f (latest %.3f), macros %.3f, lead %.3f" \
    $round $register_latency $insertion $macro_latency $lead]
  set count [expr {round(($lead - $macro_lead_target) / $pad_delay)}]
  if {$count > 0} {
    set late_taps $macro_taps
  } elseif {$count < 0 && $insertion + $pad_delay <= $insertion_budget} {
    set late_taps $clock_taps
    set count [expr {min(-$count, int(($insertion_budget - $insertion) / $pad_delay))}]
  } else {
    break
  }
  foreach {name net} $late_taps {
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_tap $net
    }
  }
  refresh_latencies
}
close $balance_report
