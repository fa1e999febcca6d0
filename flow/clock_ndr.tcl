# Non-default routing rule of the clock nets above the leaves

# Nets below a clock port that drive buffers, inverters or clock gates: the
# trunk and the branches, each with its level (tree cells between it and the
# port). The leaves, which drive only clock pins of registers and macros,
# are not listed, nor the trees behind the clock gates: these lie inside
# their units, toggle only while their gate is open, and with the rule on
# them (1,628 nets in all) global routing left 35 to 48 edges over where the
# line-buffer slots' and the lanes' gated trees crowd together.
proc clock_branch_nets {block port} {
  global clock_gate_cell
  set branches {}
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $clock_gate_cell} {
        set drives_tree 1
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set drives_tree 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    if {$drives_tree} {
      lappend branches [list $net $level]
    }
  }
  return $branches
}

# The rule, and each branch net on it, listed with its level, the half
# perimeter of its pins and its driver
proc assign_clock_rule {block report_file} {
  global clock_rule clock_rule_layers clock_rule_spacing
  set dbu [[ord::get_db] getDbuPerMicron]
  create_ndr -name $clock_rule -spacing [list $clock_rule_layers $clock_rule_spacing] \
    -width [list $clock_rule_layers *1]

  set report [open $report_file w]
  puts $report "rule $clock_rule: spacing $clock_rule_spacing and the default width on $clock_rule_layers"
  puts $report [format "%-9s %5s %10s %-16s %s" clock level length_um driver net]
  set counts {}
  foreach port {clk_core clk_mem} {
    foreach branch [clock_branch_nets $block $port] {
      lassign $branch net level
      assign_ndr -ndr $clock_rule -net [$net getName]
      dict incr counts "$port $level"
      set box [$net getTermBBox]
      set driver [$net getFirstOutput]
      puts $report [format "%-9s %5d %10.1f %-16s %s" $port $level [expr {([$box dx] + [$box dy]) / double($dbu)}] \
        [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}] [$net getName]]
    }
  }
  puts $report "\nnets by clock and level"
  set total 0
  foreach key [lsort -dictionary [dict keys $counts]] {
    puts $report [format "  %-16s %5d" $key [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  puts $report "  total $total"
  close $report
  return $total
}
