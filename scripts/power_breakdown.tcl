# Power of every cell of a routed layout on the workload's activity, with the clock network traced from its ports

proc fail {message} {
  puts "ERROR power breakdown: $message"
  exit 1
}

foreach name {POWER_LIBS POWER_DB POWER_SPEF POWER_PORTS POWER_ACTIVITY POWER_CLOCKS POWER_GATE_CELLS POWER_DATA} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_PORTS) $::env(POWER_ACTIVITY)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set data_dir $::env(POWER_DATA)
file mkdir $data_dir
set start [clock seconds]

# Activity of the workload, one pin or port a line; the loop at the end of
# the file, which applies it there, is recognised and not run
set activity_file [open $::env(POWER_ACTIVITY) r]
set line_number 0
set applier ""
while {[gets $activity_file line] >= 0} {
  incr line_number
  if {$applier ne ""} {
    append applier $line "\n"
    continue
  }
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]
        || $density < 0 || $duty < 0 || $duty > 1} {
      fail "$::env(POWER_ACTIVITY) line $line_number: activity out of range: $line"
    }
    set key [subst -nocommands -novariables $key]
    if {[info exists activity($key)]} {
      fail "$::env(POWER_ACTIVITY) line $line_number: second activity for $key"
    }
    set activity($key) [list $density $duty]
  } elseif {[string match "foreach *" $line]} {
    set applier "$line\n"
  } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
    fail "$::env(POWER_ACTIVITY) line $line_number: unparsed line: [string range $line 0 120]"
  }
}
close $activity_file
if {$applier ne "" && ![info complete $applier]} {
  fail "$::env(POWER_ACTIVITY): the file ends inside its closing loop"
}
if {![array exists activity]} {
  fail "$::env(POWER_ACTIVITY): no activity line"
}
foreach clock $::env(POWER_CLOCKS) {
  if {![info exists activity($clock)]} {
    fail "$::env(POWER_ACTIVITY): no activity for clock port $clock"
  }
}
puts "power breakdown: [array size activity] activity lines read, [expr {[clock seconds] - $start}] s"

# Libraries, layout, parasitics and the ports' loads
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set divider ""
set spef_file [open $::env(POWER_SPEF) r]
for {set count 0} {$count < 40 && [gets $spef_file line] >= 0} {incr count} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef_file
if {$divider eq ""} {
  fail "$::env(POWER_SPEF): no *DIVIDER line in its header"
}
sta::set_path_divider $divider
if {[catch {read_spef $::env(POWER_SPEF)} message]} {
  fail "$::env(POWER_SPEF): $message"
}
sta::set_path_divider /

# Every driver of a load must have parasitics; unconnected outputs have none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_count -1
set partial_count -1
set unannotated_loaded {}
set listed 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 1} {
    set net [$pin net]
    set driver_pins 1
  } elseif {[llength [get_ports -quiet $line]] == 1} {
    set net [get_nets -quiet $line]
    set driver_pins 0
  } else {
    fail "$::env(POWER_SPEF): unparsed line of the parasitics' annotation report: $line"
  }
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] > $driver_pins} {
    lappend unannotated_loaded $line
  }
}
if {$unannotated_count < 0 || $partial_count < 0 || $listed != $unannotated_count + $partial_count} {
  fail "$::env(POWER_SPEF): the parasitics' annotation report does not add up"
}
if {$partial_count > 0 || [llength $unannotated_loaded] > 0} {
  fail "$::env(POWER_SPEF): $partial_count drivers partly without parasitics and [llength $unannotated_loaded] loaded drivers without, first [lrange $unannotated_loaded 0 4]"
}
puts "power breakdown: parasitics read, $unannotated_count drivers without them all drive nothing"
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[catch {source $::env(POWER_PORTS)} message]} {
  fail "$::env(POWER_PORTS): $message"
}

# Annotate every leaf pin and input port
set instances [sta::network_leaf_instances]
set unannotated {}
foreach inst $instances {
  set inst_name [string map {\\ {}} [get_full_name $inst]]
  set label($inst) $inst_name
  set has_liberty [expr {[$inst liberty_cell] ne "NULL"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set key $inst_name.[$pin port_name]
    if {[info exists activity($key)]} {
      sta::set_power_pin_activity $pin {*}$activity($key)
      set applied($key) 1
    } elseif {$has_liberty && [$pin net] ne "NULL"} {
      lappend unannotated $key
    }
  }
}
foreach port [get_ports *] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {![info exists activity($key)]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$activity($key)
  }
  set applied($key) 1
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] connected pins have no activity, first [lrange $unannotated 0 4]"
}
if {[array size applied] != [array size activity]} {
  set stray {}
  foreach key [array names activity] {
    if {![info exists applied($key)]} {
      lappend stray $key
    }
  }
  fail "[llength $stray] activity lines name no pin or port of the layout, first [lrange [lsort $stray] 0 4]"
}
puts "power breakdown: [array size applied] pins and ports annotated, [expr {[clock seconds] - $start}] s"

# Clock network from each clock port: buffers, inverters and clock gates are
# followed to their outputs, and the clock pins of registers and macros end it
set gate_cells $::env(POWER_GATE_CELLS)
set network [open $data_dir/clock_network.tsv w]
puts $network "kind\tinstance\tpin\trole\tclock\tparent\tgate"
foreach clock $::env(POWER_CLOCKS) {
  set net [get_nets -quiet $clock]
  if {[llength $net] != 1} {
    fail "clock port $clock drives no net of its name"
  }
  set queue [list [list $net port:$clock -]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent gate
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} {
        fail "clock net [get_full_name $net] reaches [get_full_name $pin], a cell without Liberty"
      }
      set cell_name [$cell name]
      set clock_pin [get_property [$pin liberty_port] is_clock]
      if {[info exists traced($inst)]} {
        fail "clock network of $clock reaches $label($inst) twice"
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set role [expr {[$cell is_buffer] ? "buffer" : "inverter"}]
      } elseif {$clock_pin && $cell_name in $gate_cells} {
        set role gate
      } elseif {$clock_pin && [get_property $cell is_memory]} {
        puts $network "sink\t$label($inst)\t[$pin port_name]\tmacro\t$clock\t$parent\t$gate"
        set traced($inst) macro
        continue
      } elseif {$clock_pin} {
        puts $network "sink\t$label($inst)\t[$pin port_name]\tregister\t$clock\t$parent\t$gate"
        set traced($inst) register
        set register_clock($inst) [$pin port_name]
        continue
      } else {
        puts $network "sink\t$label($inst)\t[$pin port_name]\tother\t$clock\t$parent\t$gate"
        set traced($inst) other
        continue
      }
      puts $network "cell\t$label($inst)\t[$pin port_name]\t$role\t$clock\t$parent\t$gate"
      set traced($inst) $role
      set below_gate [expr {$role eq "gate" ? $label($inst) : $gate}]
      foreach output [get_pins -quiet -of_objects $inst] {
        if {[get_property $output direction] eq "output" && [$output net] ne "NULL"} {
          lappend queue [list [$output net] $label($inst) $below_gate]
        }
      }
    }
  }
}
close $network
puts "power breakdown: clock network traced, [array size traced] cells and sinks"

# Power of every leaf cell
set scene [sta::cmd_scene]
foreach inst $instances {
  set power($inst) [lrange [sta::instance_power $inst $scene] 0 2]
}
puts "power breakdown: power of [llength $instances] cells, [expr {[clock seconds] - $start}] s"

# The registers once more with only their clock pin switching: every other
# pin keeps its duty and gets no transitions
set registers [array names register_clock]
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin port_name] eq $register_clock($inst)} {
      continue
    }
    set key $label($inst).[$pin port_name]
    if {[info exists activity($key)]} {
      sta::set_power_pin_activity $pin 0 [lindex $activity($key) 1]
    }
  }
}
set changed 0
foreach inst $registers {
  set clock_only($inst) [sta::instance_power $inst $scene]
  if {[lindex $clock_only($inst) 1] != 0} {
    fail "$label($inst): output switching left after its outputs were given no transitions"
  }
  if {[lindex $clock_only($inst) 0] != [lindex $power($inst) 0]} {
    incr changed
  }
}
if {[llength $registers] > 0 && $changed == 0} {
  fail "no register's internal power changed when its data pins were given no transitions"
}

# Activity of the pins that the report reads: clock gate enables, register
# outputs and macro enables, as annotated
set pins [open $data_dir/activity_pins.tsv w]
puts $pins "pin\tdensity_per_s\tduty"
foreach clock $::env(POWER_CLOCKS) {
  puts $pins "$clock\t[join $activity($clock) \t]"
}
foreach inst $instances {
  if {![info exists traced($inst)]} {
    continue
  }
  switch $traced($inst) {
    gate {set ports {GATE}}
    register {set ports {Q}}
    macro {set ports {A_MEN A_WEN A_REN}}
    default {set ports {}}
  }
  foreach port $ports {
    set key $label($inst).$port
    if {![info exists activity($key)]} {
      fail "no activity for $key"
    }
    puts $pins "$key\t[join $activity($key) \t]"
  }
}
close $pins

# Power table, written last because make waits for it
set table [open $data_dir/power_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_only_internal_w"
foreach inst $instances {
  set cell [$inst liberty_cell]
  set cell_name [expr {$cell eq "NULL" ? [get_property $inst ref_name] : [$cell name]}]
  set clock_internal [expr {[info exists clock_only($inst)] ? [lindex $clock_only($inst) 0] : "-"}]
  puts $table [join [list $label($inst) $cell_name {*}$power($inst) $clock_internal] "\t"]
}
close $table

puts "power breakdown: tables written to $data_dir in [expr {[clock seconds] - $start}] s"
