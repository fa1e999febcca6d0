# Clock tree figures of the layout in CLOCK_REPORT_DB; exits 1 on any miss

source $::env(FLOW_DIR)/setup.tcl
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set slow_libs {}
foreach lib $::env(SLOW_LIBS) {
  lappend slow_libs [file rootname [file tail $lib]]
}
set fast_libs {}
foreach lib $::env(FAST_LIBS) {
  lappend fast_libs [file rootname [file tail $lib]]
}
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs

# Routed wires are extracted with the rules beside the flow's wire values,
# others estimated from the placement
if {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file [file dirname $::env(RC_SETTINGS)]/IHP_rcx_patterns.rules
  write_spef $report_dir/clock_report.spef
  read_spef $report_dir/clock_report.spef
  puts "clock report: extracted wires"
} else {
  estimate_parasitics -placement
  puts "clock report: wires estimated from the placement"
}

# Limits. The lead covers the SRAMs' data-in hold with the hold uncertainty,
# less the slice flops' clock to output: 1.05 + 0.05 - 0.30 = 0.8 ns at the
# slow corner, 0.40 + 0.05 - 0.13 = 0.32 ns at the fast one, each with some
# margin. Its upper bound keeps about 3.7 ns for the write path.
set insertion_limit 3.0
# A lower limit given in the environment shows the check failing
# (tests/faults/README.rst)
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
set lead_slow_least 0.9
set lead_slow_most 1.5
set lead_fast_least 0.35
set port_skew_limit 0.3

set failures 0
proc figure {text value limit passed} {
  global failures
  if {$value eq ""} {
    puts [format "%-46s cannot be measured  FAIL" $text]
    incr failures
    return
  }
  if {!$passed} {
    incr failures
  }
  puts [format "%-46s %-18s %-20s %s" $text $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

# Arrival at a clock pin, derates included: late at the slow corner, early
# at the fast one
proc arrival {pin corner} {
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

# Clock pin of the register that launches a path, or nothing for a port
proc launch_clock_pin {path} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return ""
  }
  return [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers and macros of clk_core
set macro_pins {}
set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[$inst getMaster] eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# Insertion delay over the registers and the macros
set latest ""
foreach pin [concat $register_pins $macro_pins] {
  set value [arrival $pin slow]
  if {$value ne "" && ($latest eq "" || $value > $latest)} {
    set latest $value
  }
}
if {[llength $register_pins] == 0 || $latest eq "" || $latest == 0.0} {
  figure "clk_core insertion delay, slow" "" "" 0
} else {
  figure "clk_core insertion delay, slow" [format "%.3f ns" $latest] \
    [format "at most %.2f" $insertion_limit] [expr {$latest <= $insertion_limit}]
}

# Lead of each macro over the registers that launch into its inputs
foreach corner {slow fast} {
  set leads {}
  foreach pin $macro_pins {
    set macro [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set launch {}
    foreach path [find_timing_paths -to $inputs -path_delay min -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1] {
      set start [launch_clock_pin $path]
      if {$start ne ""} {
        lappend launch [arrival $start $corner]
      }
    }
    set launch_latency [mean $launch]
    if {$launch_latency eq ""} {
      set leads ""
      break
    }
    lappend leads [expr {$launch_latency - [arrival $pin $corner]}]
  }
  if {[llength $macro_pins] == 0 || $leads eq ""} {
    figure "macro lead, $corner" "" "" 0
    continue
  }
  set lowest [tcl::mathfunc::min {*}$leads]
  set highest [tcl::mathfunc::max {*}$leads]
  set value [format "%.3f to %.3f ns" $lowest $highest]
  if {$corner eq "slow"} {
    figure "macro lead over [llength $leads] macros, slow" $value \
      [format "%.2f to %.2f" $lead_slow_least $lead_slow_most] \
      [expr {$lowest >= $lead_slow_least && $highest <= $lead_slow_most}]
  } else {
    figure "macro lead over [llength $leads] macros, fast" $value \
      [format "at least %.2f" $lead_fast_least] [expr {$lowest >= $lead_fast_least}]
  }
}

# Registers on port paths against the mean of all registers of their clock
foreach clock {clk_core clk_mem} {
  set port_registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path endpoint_clock] ne "" && [get_name [get_property $path endpoint_clock]] eq $clock} {
      set end [get_property $path endpoint_clock_pin]
      if {$end ne ""} {
        lappend port_registers $end
      }
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1] {
    set start [launch_clock_pin $path]
    if {$start ne "" && [get_name [get_property $path startpoint_clock]] eq $clock} {
      lappend port_registers $start
    }
  }
  set all_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend all_pins $pin
    }
  }
  foreach corner {slow fast} {
    set centre [mean [lmap pin $all_pins {arrival $pin $corner}]]
    set skew ""
    foreach pin [lsort -unique $port_registers] {
      set distance [expr {abs([arrival $pin $corner] - $centre)}]
      if {$skew eq "" || $distance > $skew} {
        set skew $distance
      }
    }
    if {$skew eq "" || $centre eq ""} {
      figure "$clock port register skew, $corner" "" "" 0
    } else {
      figure "$clock port register skew, $corner" [format "%.3f ns" $skew] \
        [format "at most %.2f" $port_skew_limit] [expr {$skew <= $port_skew_limit}]
    }
  }
}

if {$failures > 0} {
  puts "clock report: $failures figure(s) failed"
  exit 1
}
puts "clock report: all figures pass"
