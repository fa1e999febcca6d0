# Port timing of the routed block, or of a small top around its abstract and timing model

set side $::env(PORT_SIDE)
set figures_file $::env(PORT_FIGURES)
set boundary_file $::env(PORT_BOUNDARY)

# Setup and hold at each input, clock to output at each output, with every
# port delay at zero against the port's own clock, at each point of the grid
# of clock slew, data slew (ns) and output load (pF): one line a figure. A
# clock slew A/B drives the clock ports of PORT_CLOCK_ORDER with A and B, the
# first named with A; a single figure drives every clock port alike.
proc write_figures {file grid spef} {
  set out [open $file w]
  set data_ports [all_inputs -no_clocks]
  set data_names [lmap object $data_ports {get_full_name $object}]
  set clock_ports {}
  foreach object [all_inputs] {
    if {[get_full_name $object] ni $data_names} {
      lappend clock_ports $object
    }
  }
  set clock_order [expr {[info exists ::env(PORT_CLOCK_ORDER)] ? $::env(PORT_CLOCK_ORDER) : {}}]
  set last_load ""
  foreach {clock_slew data_slew load} $grid {
    set slews [split $clock_slew /]
    if {[llength $slews] == 1} {
      set_input_transition $clock_slew $clock_ports
    } else {
      set clock_names [lsort [lmap object $clock_ports {get_full_name $object}]]
      if {[llength $slews] != [llength $clock_order] || [lsort $clock_order] ne $clock_names} {
        error "port timing: clock slew $clock_slew needs PORT_CLOCK_ORDER to name the clock ports $clock_names"
      }
      foreach name $clock_order slew $slews {
        set_input_transition $slew [get_ports $name]
      }
    }
    set_input_transition $data_slew $data_ports
    set_load $load [all_outputs]

    # The parasitics are read again after each change of load, which some
    # timers take in only with them
    if {$spef ne "" && $load ne $last_load} {
      read_spef $spef
    }
    set last_load $load
    set point [format "%s %g %g" [join [lmap slew $slews {format %g $slew}] /] $data_slew $load]

    foreach port [lsort $data_names] {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
      if {$path ne ""} {
        set clock [get_property $path endpoint_clock]
        set period [get_property $clock period]
        puts $out [format "%s %s setup %s %.4f" $point $port [get_name $clock] [expr {$period - [get_property $path slack]}]]
      }
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] 0]
      if {$path ne ""} {
        set clock [get_property $path endpoint_clock]
        puts $out [format "%s %s hold %s %.4f" $point $port [get_name $clock] [expr {-[get_property $path slack]}]]
      }
    }
    foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
      foreach {delay kind} {max clock_to_out_max min clock_to_out_min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] 0]
        if {$path ne ""} {
          puts $out [format "%s %s %s %s %.4f" $point $port $kind [get_name [get_property $path endpoint_clock]] \
            [get_property $path arrival]]
        }
      }
    }
  }
  close $out
}

if {$side eq "block"} {
  source [file join [file dirname [info script]] timing_session.tcl]
  load_routed_block $::env(PORT_DB) $::env(PORT_LIBS) $::env(PORT_SPEF) $::env(PORT_SDC)
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]

  # Clock of each port, from its delay or, for a reset, from the registers it reaches
  set port_clocks {}
  set delay_clocks {}
  foreach port $inputs {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set clock [get_property $path startpoint_clock]
    if {$clock eq ""} {
      set clock [get_property $path endpoint_clock]
    } else {
      dict set delay_clocks [get_full_name $port] [get_name $clock]
    }
    dict set port_clocks [get_full_name $port] [get_name $clock]
  }
  foreach port $outputs {
    set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      dict set port_clocks [get_full_name $port] [get_name [get_property $path endpoint_clock]]
      dict set delay_clocks [get_full_name $port] [get_name [get_property $path endpoint_clock]]
    }
  }

  # Slack of each port against its budget in these constraints, and the
  # reset pins' own bound (one period from the pin, clock latency left out)
  set budgets [open $::env(PORT_BUDGETS) w]
  foreach port [lsort [lmap object [concat $inputs $outputs] {get_full_name $object}]] {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    foreach {delay kind} {max setup_slack min hold_slack} {
      set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      if {$side eq "-from" && [get_property $path startpoint_clock] eq ""} {
        puts $budgets [format "%s max_delay_arrival %.4f" $port [get_property $path arrival]]
      }
      puts $budgets [format "%s %s %.4f" $port $kind [get_property $path slack]]
    }
  }
  close $budgets

  # Port delays off. A timing model keeps no exception that starts at a port,
  # so the reset pins are timed here, as there, by the synchronizers'
  # recovery check against their clock.
  dict for {port clock} $delay_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      unset_input_delay -clock $clock [get_ports $port]
    } else {
      unset_output_delay -clock $clock [get_ports $port]
    }
  }
  unset_path_exceptions -setup -from $inputs
  foreach delay {max min} {
    set left [concat [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1] \
      [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1]]
    if {[llength $left] > 0} {
      error "port timing: a port still has a delay or a bound after they were taken off"
    }
  }
  dict for {port clock} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
  write_sdc -no_timestamp $boundary_file

  # Clock arrivals: latest and earliest at the register and macro clock pins,
  # and the mean over the registers that the port budgets count from
  set clocks_out [open $::env(PORT_CLOCKS) w]
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    set late [lmap pin $registers {get_property $pin arrival_max_rise}]
    set early [lmap pin $registers {get_property $pin arrival_min_rise}]
    puts $clocks_out [format "%s registers %d latest %.4f earliest %.4f mean %.4f" $name [llength $registers] \
      [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [mean_clock_arrival $name]]
    if {[llength $macros] > 0} {
      set late [lmap pin $macros {get_property $pin arrival_max_rise}]
      set early [lmap pin $macros {get_property $pin arrival_min_rise}]
      puts $clocks_out [format "%s macros %d latest %.4f earliest %.4f" $name [llength $macros] \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    }
  }
  close $clocks_out

  write_figures $figures_file $::env(PORT_GRID) $::env(PORT_SPEF)
  exit
}

if {$side ne "top"} {
  error "port timing: unknown side $side"
}

# A top with the block as its only cell, one top port on each block pin
read_lef $::env(PORT_TECH_LEF)
read_lef $::env(PORT_LEF)
read_liberty $::env(PORT_LIBERTY)
set cell $::env(PORT_CELL)
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster $cell] ne "NULL"} {
    set master [$library findMaster $cell]
  }
}
if {$master eq ""} {
  error "port timing: no cell $cell in $::env(PORT_LEF)"
}
set widths {}
set directions {}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$pin getName]
  set index -1
  regexp {^(.+)\[(\d+)\]$} $name -> name index
  if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
    dict set widths $name $index
  }
  dict set directions $name [string tolower [$pin getIoType]]
}
set top_file [file rootname $figures_file].v
set verilog [open $top_file w]
puts $verilog "module ${cell}_views_top ([join [dict keys $widths] {, }]);"
dict for {name index} $widths {
  set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
  puts $verilog "  [dict get $directions $name] $range$name;"
}
puts $verilog "  $cell u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $top_file
link_design ${cell}_views_top

# The block's constraints as measured there, less every command that names
# an object inside the block
set text [string map [list "\\\n" " "] [read [open $boundary_file]]]
set kept 0
set skipped 0
foreach command [split $text \n] {
  if {[string trim $command] eq "" || [string match "#*" $command]} {
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets|^current_design} $command]} {
    incr skipped
    continue
  }
  eval $command
  incr kept
}
puts "port timing: $kept commands of the block's constraints kept, $skipped that name inner objects left out"
write_figures $figures_file $::env(PORT_GRID) ""
