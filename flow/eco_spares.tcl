# ECO stage on metal and via layers only: the new modules' gates and flops
# are spare cells of the base's finished layout, which are reconnected. No
# cell is added, removed, moved or resized; fill stays. This session changes
# the connections and writes the patched DEF with the list of nets whose pins
# changed. The router's session (flow/eco_route.tcl) then routes those nets
# alone, with every other wire held, and flow/eco_final.tcl times and checks
# the spliced result.
#
# ECO_BASE_DB     the base's finished database (filled)
# ECO_MAP         the insert map of the modules' ports
# ECO_MODULE_NETLISTS  the modules mapped onto the spare cells' types
# ECO_SPARE_MAP   the spare instance of each module cell; with
# ECO_SPARE_ASSIGN set to a file, the stage writes a fresh assignment there
#                 and stops

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FLOW_DIR)/eco_settings.tcl

set change_report [open $report_dir/eco_change.rpt w]
array set plain_twin {}
foreach {plain scan} $scan_flops {
  set plain_twin($scan) $plain
}

# Tie cells of the modules give constants, which the islands' ties serve;
# they take no spare of their own. tie_value holds each module's tied nets.
set tie_value {}
foreach module_path $module_paths {
  set kept {}
  foreach cell [dict get $netlist_of $module_path cells] {
    lassign $cell name master pins
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      foreach {pin net_name} $pins {
        dict set tie_value "$module_path $net_name" [expr {$master eq "sg13g2_tiehi"}]
      }
      continue
    }
    lappend kept $cell
  }
  dict set netlist_of $module_path cells $kept
}

# Spares by island and type, from their names: spare_ISLAND_TYPE_N
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set type [string range $master 7 end]
  if {![regexp "^spare_(\\w+?)_${type}_(\\d+)\$" $name -> island number]} {
    error "ECO: spare $name does not name its island and type $type"
  }
  dict lappend spares $island $inst
}
if {[dict size $spares] == 0} {
  error "ECO: the base holds no spare cells"
}

# A spare is free while its inputs are tied and a gate's outputs are open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$iterm isOutputSignal]} {
      # A flop's Q is on its scan chain, through the hold buffers that the
      # base may have put there; its tied data input shows it free
      if {![[$inst getMaster] isSequential] && $net ne "NULL"} {
        return 0
      }
      continue
    }
    if {$pin in {CLK SCD SCE}} {
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc island_centre {island} {
  global spares
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $spares $island] {
    lassign [centre_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $spares $island]]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Base pins that a module's map lines name, for its island and its cells' places
proc module_anchor {module_path} {
  global map_lines
  set sum_x 0
  set sum_y 0
  set count 0
  foreach entry $map_lines {
    lassign $entry path port kind object
    if {$path ne $module_path || [new_module_pin $object] ne "" || $kind eq "clock"} {
      continue
    }
    if {$kind eq "net"} {
      set driver [[find_net $object] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [pin_point $driver] x y
    } else {
      lassign [pin_point [find_pin $object]] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "ECO: no base pin anchors $module_path"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Assignment: each module goes to the island nearest its anchor that has
# every type it needs free; within it, cells take free spares in name order
if {[info exists ::env(ECO_SPARE_ASSIGN)]} {
  set used {}
  set lines {}

  # A flop that captures a macro's output takes the free spare flop nearest
  # that output pin, in any island, the closest pair first. The pin allows
  # 64 fF at the slow corner, and from its module's island the wire to cs9's
  # far pins came to 72 fF; the flop's own output then makes the long way.
  set captures {}
  foreach entry $map_lines {
    lassign $entry module_path port kind object
    if {$kind ne "netof" || [new_module_pin $object] ne ""} {
      continue
    }
    set pin [find_pin $object]
    if {![[[$pin getInst] getMaster] isBlock] || ![$pin isOutputSignal]} {
      continue
    }
    lassign [pin_point $pin] px py
    foreach cell [dict get $netlist_of $module_path cells] {
      lassign $cell name master pins
      if {[dict exists $pins D] && [dict get $pins D] eq $port} {
        lappend captures [list $module_path $name $master $px $py $object]
      }
    }
  }
  set pinned {}
  while {[llength $captures] > 0} {
    set best ""
    foreach capture $captures {
      lassign $capture module_path name master px py
      dict for {island insts} $spares {
        foreach inst $insts {
          set spare_master [[$inst getMaster] getName]
          if {[info exists plain_twin($spare_master)]} {
            set spare_master $plain_twin($spare_master)
          }
          if {$spare_master ne $master || [dict exists $used [$inst getName]]
              || [$inst getName] in $eco_spares_blocked || ![spare_is_free $inst]} {
            continue
          }
          lassign [centre_of $inst] x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $capture $inst]
          }
        }
      }
    }
    if {$best eq ""} {
      error "ECO: no free spare flop for the captures of macro outputs [lmap capture $captures {lindex $capture 1}]"
    }
    lassign $best distance capture inst
    lassign $capture module_path name master px py object
    dict set used [$inst getName] 1
    dict set pinned "$module_path $name" 1
    lappend lines [list $module_path $name [$inst getName]]
    puts $change_report [format "flop %s %s: %s, %.1f um from %s" \
      $module_path $name [$inst getName] [expr {$distance / double($dbu)}] $object]
    set captures [lsearch -all -inline -not -exact $captures $capture]
  }

  foreach module_path $module_paths {
    set needed {}
    foreach cell [dict get $netlist_of $module_path cells] {
      lassign $cell name master
      if {[dict exists $pinned "$module_path $name"]} {
        continue
      }
      dict lappend needed $master $name
    }
    lassign [module_anchor $module_path] ax ay
    set by_distance {}
    dict for {island insts} $spares {
      lassign [island_centre $island] x y
      lappend by_distance [list [expr {abs($x - $ax) + abs($y - $ay)}] $island]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $by_distance] {
      set island [lindex $candidate 1]
      set free {}
      foreach name [lsort -dictionary [lmap inst [dict get $spares $island] {$inst getName}]] {
        set inst [$block findInst $name]
        if {[dict exists $used [$inst getName]] || [$inst getName] in $eco_spares_blocked || ![spare_is_free $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[info exists plain_twin($master)]} {
          set master $plain_twin($master)
        }
        dict lappend free $master $inst
      }
      set fits 1
      dict for {master names} $needed {
        if {![dict exists $free $master] || [llength [dict get $free $master]] < [llength $names]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set chosen $island
        break
      }
    }
    if {$chosen eq ""} {
      error "ECO: no island has the free spares that $module_path needs"
    }
    dict for {master names} $needed {
      foreach name $names inst [lrange [dict get $free $master] 0 [expr {[llength $names] - 1}]] {
        dict set used [$inst getName] 1
        lappend lines [list $module_path $name [$inst getName]]
      }
    }
    puts $change_report [format "module %s: island %s, %.1f um from its anchor" \
      $module_path $chosen [expr {[lindex $candidate 0] / double($dbu)}]]
  }
  set handle [open $::env(ECO_SPARE_ASSIGN) w]
  puts $handle "# Spare cell of each gate and flop of the ECO's modules, written by the ECO stage"
  puts $handle "# (flow/eco_spares.tcl with ECO_SPARE_ASSIGN, make eco-spare-assign) from the"
  puts $handle "# modules mapped onto the spare types and the base's free spares."
  puts $handle "# Module path, the module netlist's cell, the spare instance."
  foreach line $lines {
    puts $handle [join $line " "]
  }
  close $handle
  close $change_report
  exit 0
}

# The committed assignment: every module cell once, on a free spare of its type
set spare_of {}
foreach entry [read_map $::env(ECO_SPARE_MAP) 3] {
  lassign $entry line_number words
  lassign $words module_path cell spare
  set module_path [plain $module_path]
  if {[dict exists $spare_of "$module_path $cell"]} {
    error "ECO: $::env(ECO_SPARE_MAP):$line_number: $module_path $cell has two spares"
  }
  dict set spare_of "$module_path $cell" $spare
}
set taken {}
foreach module_path $module_paths {
  foreach cell [dict get $netlist_of $module_path cells] {
    lassign $cell name master
    if {![dict exists $spare_of "$module_path $name"]} {
      error "ECO: $::env(ECO_SPARE_MAP) gives no spare for $module_path $name ($master); run make eco-spare-assign"
    }
    set spare [dict get $spare_of "$module_path $name"]
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "ECO: the base has no spare $spare"
    }
    set spare_master [[$inst getMaster] getName]
    if {[info exists plain_twin($spare_master)]} {
      set spare_master $plain_twin($spare_master)
    }
    if {$spare_master ne $master} {
      error "ECO: $module_path $name is a $master, but $spare is a [[$inst getMaster] getName]"
    }
    if {[dict exists $taken $spare]} {
      error "ECO: $spare serves two cells"
    }
    if {![spare_is_free $inst]} {
      error "ECO: $spare is not a free spare in the base"
    }
    dict set taken $spare 1
  }
}
if {[dict size $taken] != [dict size $spare_of]} {
  error "ECO: $::env(ECO_SPARE_MAP) names cells that the module netlists lack"
}

# Cells, places and connections before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
set eco_pins {}
# Nets that lose a pin: their old wires would lead to it
set lost_pin {}
proc reconnect {iterm net} {
  global eco_pins lost_pin
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  touch $old
  touch $net
  # A pin that the ECO moves for the first time leaves its base net; one
  # that it moves again leaves a net that it joined in the ECO
  if {$old ne "NULL" && ![dict exists $eco_pins $iterm]} {
    dict set lost_pin [$old getName] 1
  }
  dict set eco_pins $iterm 1

  # Spares and their ties are kept from the base's repairs; the ECO frees
  # those it changes
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A constant takes a free tie spare of the module's island, one net each
proc constant_value {name} {
  global tie_value module_path
  if {[regexp {^1'[bh]([01])$} $name -> value]} {
    return $value
  }
  if {[dict exists $tie_value "$module_path $name"]} {
    return [dict get $tie_value "$module_path $name"]
  }
  return ""
}

# A constant takes a tie net of the module's island with room under the
# fanout limit, else a free tie spare of the island with a net of its own
proc constant_net {value} {
  global constant_nets spares module_island block module_path eco_max_fanout
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  foreach inst [dict get $spares $module_island] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 < $eco_max_fanout} {
      return $net
    }
  }
  if {[dict exists $constant_nets "$module_island $value"]} {
    return [dict get $constant_nets "$module_island $value"]
  }
  foreach inst [dict get $spares $module_island] {
    if {[[$inst getMaster] getName] eq $master && [[$inst findITerm $pin] getNet] eq "NULL"} {
      set net [odb::dbNet_create $block [db_name "$module_path.eco_constant_$value"]]
      reconnect [$inst findITerm $pin] $net
      dict set constant_nets "$module_island $value" $net
      return $net
    }
  }
  error "ECO: island $module_island has no free $master for a constant $value"
}

# Net of a module's net name, as the 1.0 stage finds it, but a flop's output
# keeps the scan net that it drives already
proc module_net {name {driver ""}} {
  global same nets module_path ports port_net taken_pins block module_port_nets
  while {[dict exists $same $name]} {
    set name [dict get $same $name]
  }
  if {[dict exists $nets $name]} {
    set net [dict get $nets $name]
    if {$driver ne "" && [$driver getNet] ne "NULL" && [$driver getNet] ne $net} {
      error "ECO: $module_path net $name has two drivers"
    }
    return $net
  }
  set key "$module_path [port_key $ports $name]"
  set value [constant_value $name]
  if {$value ne ""} {
    return [constant_net $value]
  }
  set net ""
  if {[dict exists $port_net $key]} {
    lassign [dict get $port_net $key] kind object
    if {$kind eq "net"} {
      set net $object
    } elseif {$kind eq "port" && $object ne $key} {
      if {![dict exists $module_port_nets $object]} {
        error "ECO: $key joins $object, which is not in place yet: the map must list that module first"
      }
      set net [dict get $module_port_nets $object]
    } elseif {$kind eq "pin"} {
      set net [$object getNet]
      if {$net eq "NULL"} {
        set net ""
        set join_pin $object
      }
    }
  } elseif {![dict exists $taken_pins $key] && ([dict exists $ports $name] || [dict exists $ports [port_key $ports $name]])} {
    error "ECO: $module_path port $name has no line in the map"
  }
  if {$net eq ""} {
    if {$driver ne "" && [$driver getNet] ne "NULL"} {
      set net [$driver getNet]
    } else {
      set net [odb::dbNet_create $block [db_name "$module_path.[port_key $ports $name]"]]
    }
    if {[info exists join_pin]} {
      reconnect $join_pin $net
    }
    if {[dict exists $taken_pins $key]} {
      foreach pin [dict get $taken_pins $key] {
        reconnect $pin $net
      }
    }
  }
  touch $net
  dict set nets $name $net
  if {[dict exists $ports [port_key $ports $name]]} {
    dict set module_port_nets $key $net
  }
  return $net
}

# Map lines resolved on the base as it stands, as the 1.0 stage does
set port_net {}
set taken_pins {}
set clock_register {}
foreach entry $map_lines {
  lassign $entry module_path port kind object line_number
  set ports [dict get $netlist_of $module_path ports]
  set key [port_key $ports $port]
  set where "$::env(ECO_MAP):$line_number"
  set module_pin [new_module_pin $object]
  switch $kind {
    takes {
      dict lappend taken_pins "$module_path $key" [find_pin $object]
    }
    net {
      dict set port_net "$module_path $key" [list net [find_net $object]]
    }
    netof {
      if {$module_pin ne ""} {
        lassign $module_pin other other_port
        dict set port_net "$module_path $key" [list port "$other [port_key [dict get $netlist_of $other ports] $other_port]"]
        continue
      }
      set pin [find_pin $object]
      if {[$pin getNet] ne "NULL"} {
        dict set port_net "$module_path $key" [list net [$pin getNet]]
      } else {
        dict set port_net "$module_path $key" [list pin $pin]
      }
    }
    clock {
      set clock_pin [[find_inst $object] findITerm CLK]
      dict set clock_register "$module_path $key" [clock_path [$clock_pin getNet]]
      dict set port_net "$module_path $key" [list clock $clock_pin]
    }
  }
}

# Spares take the modules' cells: inputs leave their ties, outputs drive the
# modules' nets. A flop's clock and scan pins stay as the base has them; its
# clock must come down the same path as the register that the map names.
set constant_nets {}
set module_port_nets {}
set used_spares {}
foreach module_path $module_paths {
  set netlist [dict get $netlist_of $module_path]
  set ports [dict get $netlist ports]
  set same {}
  foreach {left right} [dict get $netlist aliases] {
    while {[dict exists $same $right]} {
      set right [dict get $same $right]
    }
    while {[dict exists $same $left]} {
      set left [dict get $same $left]
    }
    if {$left ne $right} {
      dict set same $right $left
    }
  }
  set nets {}
  set first_spare [$block findInst [dict get $spare_of "$module_path [lindex [dict get $netlist cells] 0 0]"]]
  regexp {^spare_(\w+?)_} [$first_spare getName] -> module_island

  # Outputs first, so that an input finds the net that its driver has
  set cells [dict get $netlist cells]
  foreach pass {outputs inputs} {
    foreach cell $cells {
      lassign $cell name master pins
      set inst [$block findInst [dict get $spare_of "$module_path $name"]]
      foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "ECO: [$inst getName] has no pin $pin"
        }
        set output [$iterm isOutputSignal]
        if {($pass eq "outputs") != $output} {
          continue
        }
        if {$pin eq "CLK"} {
          set key "$module_path [port_key $ports $net_name]"
          if {![dict exists $clock_register $key]} {
            error "ECO: $module_path $name takes its clock from $net_name, which the map gives no clock line"
          }
          if {[clock_path [$iterm getNet]] ne [dict get $clock_register $key]} {
            error "ECO: [$inst getName] hangs on a clock that does not come the way of the mapped register"
          }
          continue
        }
        if {$output} {
          set net [module_net $net_name $iterm]
          if {[$iterm getNet] ne $net} {
            reconnect $iterm $net
          }
          continue
        }
        # An input that the module ties to the value that the spare's tie
        # gives already keeps its tie
        set old [$iterm getNet]
        set value [constant_value $net_name]
        if {$value ne "" && $old ne "NULL" && [$old getFirstOutput] ne "NULL"
            && [[[$old getFirstOutput] getInst] getMaster] eq [$block_db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]} {
          continue
        }
        reconnect $iterm [module_net $net_name]
      }
    }
  }
  foreach cell $cells {
    lappend used_spares [dict get $spare_of "$module_path [lindex $cell 0]"]
  }
  puts $change_report [format "module %s: %d cells on spares of island %s" $module_path [llength $cells] $module_island]
}

# Ties that lost every load keep their place and their net
set lost {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads + [llength [$net getBTerms]] == 0} {
    lappend lost $name
  }
}
puts $change_report "nets left without a load: [llength $lost] ([join [lrange $lost 0 9] { }])"

# A changed net whose new loads reach far from its driver, or whose driver
# would pass the fanout limit, gets a spare buffer beside the driver. The
# buffer takes every new load, and base loads too where the driver would
# still drive more than the limit, those furthest from the driver first.
set buffered 0
proc free_buffer_near {x y master_names} {
  global spares eco_spares_blocked
  set best ""
  dict for {island insts} $spares {
    foreach inst $insts {
      if {[[$inst getMaster] getName] ni $master_names || [$inst getName] in $eco_spares_blocked || ![spare_is_free $inst]} {
        continue
      }
      lassign [centre_of $inst] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_point $driver] dx dy
  set new_loads {}
  set base_loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_point $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {[dict exists $eco_pins $iterm]} {
      lappend new_loads $iterm
      set farthest [expr {max($farthest, $distance)}]
    } else {
      lappend base_loads [list $distance $iterm]
    }
  }
  set fanout [expr {[llength $new_loads] + [llength $base_loads] + [llength [$net getBTerms]]}]
  # A macro's output pin allows little load (64 fF at the slow corner): on
  # the base with the power recovery's gates and the clock rule, the column
  # count's read of cs9's A_DOUT[12] took that net to 66.25 fF. New loads of
  # a macro's output therefore always hang on a buffer.
  # It takes a free buffer within reach where there is one; else the net
  # stays as it is and sign-off's electrical check judges its load.
  set macro_only [expr {[[[$driver getInst] getMaster] isBlock]
                        && $farthest <= $eco_buffer_length * $dbu && $fanout <= $eco_max_fanout}]
  if {[llength $new_loads] == 0
      || (!$macro_only && $farthest <= $eco_buffer_length * $dbu && $fanout <= $eco_max_fanout)} {
    continue
  }
  set far $new_loads
  set left [expr {$fanout - [llength $new_loads] + 1}]
  foreach entry [lsort -integer -decreasing -index 0 $base_loads] {
    if {$left <= $eco_max_fanout} {
      break
    }
    lappend far [lindex $entry 1]
    incr left -1
  }
  if {[llength $far] > $eco_max_fanout} {
    error "ECO: a buffer of $name would drive [llength $far] loads, over $eco_max_fanout"
  }
  set buffer ""
  foreach cell $eco_buffer_cells {
    lassign [free_buffer_near $dx $dy [list $cell]] buffer distance
    if {$buffer ne "" && $distance <= $eco_buffer_reach * $dbu} {
      break
    }
    set buffer ""
  }
  if {$buffer eq "" && $macro_only} {
    puts $change_report "macro output [plain_name $net]: no free buffer within $eco_buffer_reach um, left as it is"
    continue
  }
  if {$buffer eq ""} {
    error "ECO: no free buffer of $eco_buffer_cells within $eco_buffer_reach um of the driver of $name"
  }
  set buffered_net [odb::dbNet_create $block [db_name "[plain_name $net]_eco_buffered"]]
  reconnect [$buffer findITerm A] $net
  reconnect [$buffer findITerm X] $buffered_net
  foreach iterm $far {
    reconnect $iterm $buffered_net
  }
  lappend used_spares [$buffer getName]
  incr buffered
  puts $change_report [format "buffer: %s drives %d loads of %s (%d new, the farthest %.0f um away; fanout %d), %.1f um from the driver" \
    [$buffer getName] [llength $far] [plain_name $net] [llength $new_loads] [expr {$farthest / double($dbu)}] $fanout \
    [expr {$distance / double($dbu)}]]
}

# Nothing but connections changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: a cell $name was added"
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "ECO: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: a cell was removed"
}

# The nets to route: every net whose pins changed. A base net that only
# gains pins keeps its wires, and is listed in eco_gain_nets.txt, so that the
# routing can hold those on the layers above the ECO's; every other changed
# net loses its old wires.
set route_list [open $build_dir/eco_nets.txt w]
set gain_list [open $build_dir/eco_gain_nets.txt w]
set gained 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[dict exists $lost_pin $name]} {
      odb::dbWire_destroy $wire
    } else {
      puts $gain_list $name
      incr gained
    }
  }
  puts $route_list $name
}
close $route_list
close $gain_list
set used_list [open $build_dir/eco_spares_used.txt w]
puts $used_list "# Spare cells that the ECO connects, written by the ECO stage (flow/eco_spares.tcl)"
foreach name [lsort -unique $used_spares] {
  puts $used_list $name
}
close $used_list
puts $change_report "spares used: [llength $used_spares] ([llength [lsort -unique $used_spares]] distinct), $buffered as buffers"
puts $change_report "nets to route: [dict size $touched], $gained of them base nets that only gain pins, with their wires"
puts $change_report "cells added 0, removed 0, moved 0, resized 0"
close $change_report
write_def $build_dir/patched.def
write_db $build_dir/patched.odb
