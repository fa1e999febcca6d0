# ECO stage: the new modules' gates go into the base's routed database

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_scenes.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

set change_report [open $report_dir/eco_change.rpt w]

# Names as the database keeps them: brackets inside a flat path are escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A name as the netlist writes it, with or without its leading backslash
proc plain {name} {
  return [regsub {^\\} $name ""]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set name [plain $name]
  foreach spelling [list [db_name $name] $name] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO: no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  set name [plain $name]
  foreach spelling [list [db_name $name] $name] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO: no net $name"
}

# INST/PIN, the instance path may hold slashes of its own only before the last one
proc find_pin {text} {
  set slash [string last / $text]
  if {$slash < 0} {
    error "ECO: '$text' is not INSTANCE/PIN"
  }
  set inst [find_inst [string range $text 0 [expr {$slash - 1}]]]
  set pin [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$pin eq "NULL"} {
    error "ECO: [plain_name $inst] has no pin [string range $text [expr {$slash + 1}] end]"
  }
  return $pin
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre_of [$iterm getInst]]
  }
  return [list $x $y]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flat gate netlist of one module, as synthesis writes it: ports bit by bit,
# cells with their pin connections, and the nets that assign joins.
# Escaped names lose their backslash; constants stay as 1'b0 and 1'b1.
proc read_gate_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  regsub -all {\\(\S+)} $text {\1 } text

  set module ""
  set ports {}
  set cells {}
  set aliases {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
      if {$module ne ""} {
        error "ECO: $path holds more than one module"
      }
      set module $name
      set statement [string trim [regsub {^module\s+\S+\s*\([^)]*\)} $statement ""]]
      if {$statement eq ""} {
        continue
      }
    }
    if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set statement [string trim $rest]
      if {$statement eq ""} {
        continue
      }
    }
    set words [regexp -inline -all {\S+} $statement]
    switch -- [lindex $words 0] {
      input - output - inout {
        set direction [lindex $words 0]
        set rest [string trim [string range $statement [string length $direction] end]]
        if {[regexp {^wire\s+(.*)$} $rest -> tail]} {
          set rest $tail
        }
        set high ""
        if {[regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$} $rest -> high low tail]} {
          set rest $tail
        }
        foreach name [split $rest ,] {
          set name [string trim $name]
          if {$high eq ""} {
            dict set ports $name $direction
            continue
          }
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
          }
        }
      }
      wire - reg - supply0 - supply1 {
      }
      assign {
        if {![regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right] || [string match "*\{*" $statement]} {
          error "ECO: $path: cannot read '$statement'"
        }
        lappend aliases [regsub -all {\s} $left ""] [regsub -all {\s} $right ""]
      }
      default {
        if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
          error "ECO: $path: cannot read '$statement'"
        }
        if {[string first "\{" $body] >= 0} {
          error "ECO: $path: cell $name has a concatenation on a pin"
        }
        set pins {}
        foreach {whole pin net} [regexp -inline -all {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
          if {$net ne ""} {
            lappend pins $pin [regsub -all {\s} $net ""]
          }
        }
        lappend cells [list $name $master $pins]
      }
    }
  }
  if {$module eq ""} {
    error "ECO: $path holds no module"
  }
  return [dict create module $module ports $ports cells $cells aliases $aliases]
}

# Insert map: one line a port bit of a new module, grouped by instance path
set map_lines {}
set handle [open $::env(ECO_MAP)]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] != 4 || [lindex $words 2] ni {net netof takes clock}} {
    error "ECO: $::env(ECO_MAP):$line_number: cannot read '$line'"
  }
  lassign $words module_path port kind object
  lappend map_lines [list [plain $module_path] $port $kind [plain $object] $line_number]
}
close $handle

# Modules go in in the map's order, so that a later module can join a port
# of an earlier one (INSTANCE/PORT with the earlier module's path)
set module_paths {}
foreach entry $map_lines {
  if {[lindex $entry 0] ni $module_paths} {
    lappend module_paths [lindex $entry 0]
  }
}

proc new_module_pin {object} {
  global module_paths
  set slash [string last / $object]
  if {$slash > 0 && [string range $object 0 [expr {$slash - 1}]] in $module_paths} {
    return [list [string range $object 0 [expr {$slash - 1}]] [string range $object [expr {$slash + 1}] end]]
  }
  return ""
}

# Each module netlist goes to the instance path whose mapped ports it has,
# bit for bit; a one-bit port may be written with or without [0]
proc port_key {ports port} {
  if {![dict exists $ports $port] && [regexp {^(.*)\[0\]$} $port -> scalar] && [dict exists $ports $scalar]} {
    return $scalar
  }
  return $port
}

set netlist_of {}
foreach path $::env(ECO_MODULE_NETLISTS) {
  set netlist [read_gate_netlist $path]
  set ports [dict get $netlist ports]
  set matches {}
  foreach module_path $module_paths {
    set mapped {}
    foreach entry $map_lines {
      if {[lindex $entry 0] eq $module_path} {
        lappend mapped [port_key $ports [lindex $entry 1]]
      }
    }
    if {[lsort -unique $mapped] eq [lsort [dict keys $ports]]} {
      lappend matches $module_path
    }
  }
  if {[llength $matches] != 1} {
    error "ECO: module [dict get $netlist module] ($path) fits [llength $matches] instance paths of the map by its ports: $matches"
  }
  if {[dict exists $netlist_of [lindex $matches 0]]} {
    error "ECO: two modules fit the instance path [lindex $matches 0]"
  }
  dict set netlist_of [lindex $matches 0] $netlist
}
foreach module_path $module_paths {
  if {![dict exists $netlist_of $module_path]} {
    error "ECO: no module netlist has the ports that the map gives $module_path"
  }
}

# Register names of the whole ECO synthesis under each new instance path.
# A register of the module alone takes the name that the whole synthesis
# gives the same register, so that the equivalence checks pair them; the
# part before the $ names the register, the rest its mapped kind.
set synth_registers {}
set handle [open $::env(ECO_SYNTH_NETLIST)]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    continue
  }
  set cell [$block_db findMaster $master]
  if {$cell eq "NULL" || ![$cell isSequential]} {
    continue
  }
  foreach module_path $module_paths {
    if {[string first "$module_path." $name] == 0} {
      dict lappend synth_registers $module_path $name
    }
  }
}
close $handle

# Resolve every map line on the base as it stands, before any change
array set scan_twin $scan_flops
set port_net {}
set taken_pins {}
set clock_register {}
array set module_anchors {}
foreach entry $map_lines {
  lassign $entry module_path port kind object line_number
  set ports [dict get $netlist_of $module_path ports]
  set key [port_key $ports $port]
  set direction [dict get $ports $key]
  set where "$::env(ECO_MAP):$line_number"
  set module_pin [new_module_pin $object]
  if {$module_pin ne "" && $kind ne "netof"} {
    error "ECO: $where: only netof may name a new module's port"
  }
  if {$kind eq "takes"} {
    if {$direction ne "output"} {
      error "ECO: $where: input $port cannot take a pin"
    }
    set pin [find_pin $object]
    if {[$pin isOutputSignal]} {
      error "ECO: $where: $object is an output, which a new output cannot take"
    }
    dict lappend taken_pins "$module_path $key" $pin
    lappend module_anchors($module_path) [pin_point $pin]
    continue
  }
  if {[dict exists $port_net "$module_path $key"]} {
    error "ECO: $where: $module_path $port is mapped twice"
  }
  switch $kind {
    net {
      set net [find_net $object]
      dict set port_net "$module_path $key" [list net $net]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend module_anchors($module_path) [pin_point $driver]
      }
    }
    netof {
      if {$module_pin ne ""} {
        lassign $module_pin other other_port
        set other_key [port_key [dict get $netlist_of $other ports] $other_port]
        if {![dict exists [dict get $netlist_of $other ports] $other_key]} {
          error "ECO: $where: $other has no port $other_port"
        }
        dict set port_net "$module_path $key" [list port "$other $other_key"]
        continue
      }
      set pin [find_pin $object]
      if {[$pin getNet] ne "NULL"} {
        dict set port_net "$module_path $key" [list net [$pin getNet]]
      } else {
        dict set port_net "$module_path $key" [list pin $pin]
      }
      lappend module_anchors($module_path) [pin_point $pin]
    }
    clock {
      if {$direction ne "input"} {
        error "ECO: $where: the clock $port is not an input"
      }
      set register [find_inst $object]
      set clock_pin [$register findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "ECO: $where: $object has no clock net"
      }
      dict set port_net "$module_path $key" [list net [$clock_pin getNet]]
      dict set clock_register "$module_path $key" $register
      lappend module_anchors($module_path) [pin_point $clock_pin]
    }
  }
  if {$kind eq "net" && $direction eq "output" && [[lindex [dict get $port_net "$module_path $key"] 1] getFirstOutput] ne "NULL"} {
    error "ECO: $where: net $object has a driver already"
  }
}
dict for {key pins} $taken_pins {
  if {[dict exists $port_net $key]} {
    error "ECO: output $key both takes pins and joins a net"
  }
}

# Cells in the incremental route session from here on, so that the router
# follows every change
global_route -start_incremental

# Cells and places before the change, for the count of moved and resized cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Net of a module's net name: a constant's tie cell, the base net that the
# map gives a port, a new net for an output that takes pins, or a new net
proc module_net {name} {
  global same nets module_path ports port_net taken_pins block block_db dead_candidates \
    lost_pin_nets new_cells cells_of is_new module_port_nets
  while {[dict exists $same $name]} {
    set name [dict get $same $name]
  }
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  set key "$module_path [port_key $ports $name]"
  if {[regexp {^1'[bh]([01])$} $name -> value]} {
    # A constant gets a tie cell of its own
    set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie_pin [expr {$value ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $block [$block_db findMaster $tie_master] [db_name "$module_path.eco_tie_$value"]]
    set net [odb::dbNet_create $block [db_name "$module_path.eco_constant_$value"]]
    [$tie findITerm $tie_pin] connect $net
    lappend new_cells $tie
    set is_new($tie) 1
    dict lappend cells_of $module_path $tie
  } elseif {[dict exists $port_net $key]} {
    lassign [dict get $port_net $key] kind object
    if {$kind eq "net"} {
      set net $object
    } elseif {$kind eq "port" && $object eq $key} {
      # A port joined to itself is an open output that gets a net of its own
      set net [odb::dbNet_create $block [db_name "$module_path.[port_key $ports $name]"]]
    } elseif {$kind eq "port"} {
      if {![dict exists $module_port_nets $object]} {
        error "ECO: $key joins $object, which is not in place yet: the map must list that module first"
      }
      set net [dict get $module_port_nets $object]
    } else {
      set net [$object getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name "$module_path.[port_key $ports $name]"]]
        $object connect $net
      }
    }
  } elseif {[dict exists $taken_pins $key]} {
    set net [odb::dbNet_create $block [db_name "$module_path.[port_key $ports $name]"]]
    foreach pin [dict get $taken_pins $key] {
      set old [$pin getNet]
      if {$old ne "NULL"} {
        $pin disconnect
        lappend dead_candidates $old
        lappend lost_pin_nets $old
      }
      $pin connect $net
    }
  } elseif {[dict exists $ports $name] || [dict exists $ports [port_key $ports $name]]} {
    error "ECO: $module_path port $name has no line in the map"
  } else {
    set net [odb::dbNet_create $block [db_name "$module_path.$name"]]
  }
  dict set nets $name $net
  if {[dict exists $ports [port_key $ports $name]]} {
    dict set module_port_nets $key $net
  }
  return $net
}

# Instances and nets of each module
set new_cells {}
set module_port_nets {}
array set is_new {}
set new_flops {}
set dead_candidates {}
set lost_pin_nets {}
set cells_of {}
foreach module_path $module_paths {
  set netlist [dict get $netlist_of $module_path]
  set ports [dict get $netlist ports]

  # Nets that assign joins are one net, under the first name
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

  # Registers become their scan twins, under the whole synthesis's names
  set registers [expr {[dict exists $synth_registers $module_path] ? [dict get $synth_registers $module_path] : {}}]
  set named {}
  foreach cell [dict get $netlist cells] {
    lassign $cell name master pins
    set library_cell [$block_db findMaster $master]
    if {$library_cell eq "NULL"} {
      error "ECO: $module_path: no library cell $master"
    }
    set full_name "$module_path.$name"
    if {[$library_cell isSequential]} {
      if {![info exists scan_twin($master)]} {
        error "ECO: $module_path: register $name is a $master, which has no scan twin"
      }
      set register_base [lindex [split $name \$] 0]
      set found {}
      foreach register $registers {
        if {[string first "$module_path.$register_base\$" $register] == 0} {
          lappend found $register
        }
      }
      if {[lsearch -exact $registers $full_name] < 0} {
        if {[llength $found] != 1} {
          error "ECO: $module_path: register $name has [llength $found] namesakes in the whole ECO synthesis"
        }
        puts $change_report "register $full_name takes the name [lindex $found 0] of the whole synthesis"
        set full_name [lindex $found 0]
      }
      lappend named $full_name
      set library_cell [$block_db findMaster $scan_twin($master)]
    }
    if {[$block findInst [db_name $full_name]] ne "NULL"} {
      error "ECO: an instance $full_name exists already"
    }
    set inst [odb::dbInst_create $block $library_cell [db_name $full_name]]
    $inst setSourceType NETLIST
    lappend new_cells $inst
    set is_new($inst) 1
    dict lappend cells_of $module_path $inst
    if {[$library_cell isSequential]} {
      lappend new_flops $inst
    }
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $master has no pin $pin"
      }
      $iterm connect [module_net $net_name]
    }
  }
  set unmatched [lmap name $registers {expr {$name in $named ? [continue] : $name}}]
  if {[llength $unmatched] > 0} {
    error "ECO: the whole ECO synthesis has registers under $module_path that the module lacks: [lrange $unmatched 0 4]"
  }

  # Every mapped port bit must reach the module's cells or an output pin
  foreach key [dict keys $ports] {
    if {![dict exists $nets $key] && ![dict exists $same $key]} {
      puts $change_report "port $module_path $key is mapped but reaches no cell"
    }
  }
  puts $change_report [format "module %s at %s: %d cells, %d registers" \
    [dict get $netlist module] $module_path [llength [dict get $cells_of $module_path]] [llength $named]]
}
flush $change_report

# ECO reserves: the placement blockages of the reserve's size. Each module
# goes to the reserve nearest the cells that it connects to.
set reserve_side [expr {sqrt($eco_reserve_area)}]
set reserves {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box getDX] / double($dbu) - $reserve_side) < 1.0 && abs([$box getDY] / double($dbu) - $reserve_side) < 1.0} {
    lappend reserves $blockage
  }
}
if {[llength $reserves] == 0} {
  error "ECO: no reserve of [format %.1f $reserve_side] um square"
}

proc box_distance {x y box} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

set used_reserves {}
foreach module_path $module_paths {
  set sum_x 0
  set sum_y 0
  foreach point $module_anchors($module_path) {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $module_anchors($module_path)]
  set anchor_x [expr {$sum_x / $count}]
  set anchor_y [expr {$sum_y / $count}]
  set best ""
  foreach blockage $reserves {
    set distance [box_distance $anchor_x $anchor_y [$blockage getBBox]]
    if {$best eq "" || $distance < $best_distance} {
      set best $blockage
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set reserve_of($module_path) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend used_reserves $best

  # Each cell starts at the mean of the base pins that it connects to, held
  # inside the reserve, and legalizing takes it to the nearest free sites
  lassign $reserve_of($module_path) x0 y0 x1 y1
  set margin [expr {round(2.0 * $dbu)}]
  set area 0.0
  foreach inst [dict get $cells_of $module_path] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set area [expr {$area + $width * double($height) / ($dbu * $dbu)}]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {![info exists is_new([$other getInst])] && [[$other getInst] getPlacementStatus] ne "NONE"} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
    }
    if {$count > 0} {
      set x [expr {$sum_x / $count - $width / 2}]
      set y [expr {$sum_y / $count - $height / 2}]
    } else {
      set x [expr {($x0 + $x1 - $width) / 2}]
      set y [expr {($y0 + $y1 - $height) / 2}]
    }
    $inst setLocation [expr {min(max($x, $x0 + $margin), $x1 - $margin - $width)}] \
      [expr {min(max($y, $y0 + $margin), $y1 - $margin - $height)}]
    $inst setPlacementStatus PLACED
  }
  puts $change_report [format "module %s: reserve at (%.1f, %.1f), %.1f um from its connections, %.0f um2 of cells" \
    $module_path [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$best_distance / double($dbu)}] $area]
}
foreach blockage [lsort -unique $used_reserves] {
  odb::dbBlockage_destroy $blockage
}

# Legalize the new cells alone, each module inside a region of its reserve:
# every base cell is locked meanwhile, and the regions go afterwards
foreach module_path $module_paths {
  set region [odb::dbRegion_create $block "eco_[llength [$block getRegions]]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$reserve_of($module_path)
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [dict get $cells_of $module_path] {
    $group addInst $inst
  }
  lappend eco_regions $region
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach region $eco_regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach module_path $module_paths {
  lassign $reserve_of($module_path) x0 y0 x1 y1
  set outside 0
  foreach inst [dict get $cells_of $module_path] {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      incr outside
    }
  }
  if {$outside > 0} {
    error "ECO: $outside cells of $module_path found no place inside its reserve"
  }
}
puts $change_report "every new cell lies inside its reserve"

# Clock leaves: a new register hangs on the leaf of the register that the
# map names while it has room, else on the nearest leaf with room of the
# same clock: the same port through the same clock gates and inverters.
set max_clock_fanout 8
proc clock_path {net} {
  global clock_gate_cell
  set path {}
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [linsert $path 0 [[lindex $ports 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      lappend path [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend path inverted
      set input [$inst findITerm A]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Leaves: clock nets whose loads are all register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master getName] eq $clock_gate_cell || [$iterm getMTerm] ne [$master findMTerm CLK]} {
        set leaf 0
        break
      }
      if {![info exists is_new([$iterm getInst])]} {
        incr sinks
      }
    }
  }
  if {$leaf} {
    lappend leaves [list $net $sinks]
  }
}

set leaf_paths {}
set leaf_room {}
foreach entry $leaves {
  lassign $entry net sinks
  dict set leaf_room $net [expr {$max_clock_fanout - $sinks}]
}
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set wanted [clock_path [$clock_pin getNet]]
  if {$wanted eq ""} {
    error "ECO: [plain_name $flop] has a clock that reaches no port"
  }
  lassign [centre_of $flop] x y

  # The leaf of the register that the map names comes first, while it has room
  set best ""
  set named [$clock_pin getNet]
  if {[dict exists $leaf_room $named] && [dict get $leaf_room $named] > 0} {
    set best $named
    set box [[[$named getFirstOutput] getInst] getBBox]
    set best_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  }
  foreach entry [expr {$best eq "" ? $leaves : {}}] {
    set net [lindex $entry 0]
    if {[dict get $leaf_room $net] <= 0} {
      continue
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {![dict exists $leaf_paths $net]} {
      dict set leaf_paths $net [clock_path $net]
    }
    if {[dict get $leaf_paths $net] eq $wanted} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf of [lindex $wanted 0] has room for [plain_name $flop]"
  }
  if {$best ne $named} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  dict incr leaf_room $best -1
  puts $change_report [format "clock: %s on %s, driver %.1f um away" \
    [plain_name $flop] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Scan: each new flop joins the base chain just before the nearest chain
# flop of its clock, whose scan input it takes over, and shares its scan enable
set chains {}
set handle [open $::env(ECO_BASE_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) \d+$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $handle
if {[dict size $chains] != $scan_chains} {
  error "ECO: $::env(ECO_BASE_CHAINS) holds [dict size $chains] chains, not $scan_chains"
}
set chain_flops {}
dict for {chain names} $chains {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: chain $chain names $name, which the base lacks"
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend chain_flops [list $chain $name $inst]
    }
  }
}

set scan_nets 0
foreach flop $new_flops {
  set wanted [clock_path [[$flop findITerm CLK] getNet]]
  lassign [centre_of $flop] x y
  set by_distance {}
  foreach entry $chain_flops {
    lassign [centre_of [lindex $entry 2]] fx fy
    lappend by_distance [list [expr {abs($fx - $x) + abs($fy - $y)}] $entry]
  }
  set next ""
  foreach candidate [lsort -integer -index 0 $by_distance] {
    lassign [lindex $candidate 1] chain name inst
    if {[lindex [clock_path [[$inst findITerm CLK] getNet]] 0] eq [lindex $wanted 0]} {
      set next [lindex $candidate 1]
      set distance [lindex $candidate 0]
      break
    }
  }
  if {$next eq ""} {
    error "ECO: no chain flop shares the clock of [plain_name $flop]"
  }
  lassign $next chain name inst
  set scan_in [$inst findITerm SCD]
  set source [$scan_in getNet]
  set enable [[$inst findITerm SCE] getNet]
  if {$source eq "NULL" || $enable eq "NULL"} {
    error "ECO: chain flop [plain_name $inst] has an open scan pin"
  }
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [db_name "[plain_name $flop]_scan_[incr scan_nets]"]]
  }
  [$flop findITerm SCD] connect $source
  [$flop findITerm SCE] connect $enable
  $scan_in disconnect
  $scan_in connect [$output getNet]
  lappend lost_pin_nets $source
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [lsearch -exact $names $name] [$flop getName]]
  lappend chain_flops [list $chain [$flop getName] $flop]
  puts $change_report [format "scan: %s into chain %d before %s, %.1f um away" \
    [plain_name $flop] $chain [string map {\\ ""} $name] [expr {$distance / double($dbu)}]]
}

# Chains of the ECO, in the base's format, and their balance
set chain_file [open $build_dir/scan_chains.txt w]
dict for {chain names} $chains {
  puts $chain_file "chain $chain [llength $names]"
  foreach name $names {
    puts $chain_file "  $name"
  }
}
close $chain_file
set lengths [lrepeat $scan_chains 0]
foreach entry $chain_flops {
  lset lengths [lindex $entry 0] [expr {[lindex $lengths [lindex $entry 0]] + 1}]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts $change_report [format "scan: chains of %s flops, spread %.1f%%" [join $lengths " "] $spread]
if {$spread > 10.0} {
  error "ECO: the chains spread by [format %.1f $spread]%, over 10%"
}

# Nets that lost their last load: a tie cell that drove only them goes too
set removed 0
foreach net [lsort -unique $dead_candidates] {
  set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    puts $change_report "removed [plain_name [$driver getInst]], which drove only a pin that the ECO took"
    odb::dbInst_destroy [$driver getInst]
    incr removed
  } elseif {$driver ne "NULL"} {
    puts $change_report "[plain_name [$driver getInst]] now drives no load"
    continue
  }
  set lost_pin_nets [lsearch -all -inline -not -exact $lost_pin_nets $net]
  odb::dbNet_destroy $net
}

# Nets that lost a pin are routed anew, since their wires still reach it
foreach net [lsort -unique $lost_pin_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc_change.rpt -verbose 1
set change_violations [detailed_route_num_drvs]

# Timing of the change on extracted wires, then the repair with every
# placed cell locked, so that legalizing moves only the repair's new cells
set rc_rules [file dirname $::env(RC_SETTINGS)]/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules
write_spef $report_dir/eco_change.spef
read_spef $report_dir/eco_change.spef
file delete $report_dir/timing.rpt
scene_timing "ECO change routed, extracted wires" $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_setup_change.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_hold_change.rpt

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The repair buffers only the signal nets of the new cells: every other net
# is held as it is meanwhile, so that the base keeps its buffering
array set eco_net {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set eco_net($net) 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![info exists eco_net($net)] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set cells_before_repair [llength [$block getInsts]]
global_route -start_incremental

# Slew, load and fanout first: the new count drives the narrow macro's spare
# write-data pins from the reserve, about 190 um away, and two base registers
# take new loads past sign-off's fanout limit of 8, which the clock stage
# sets as well
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
repair_hold_misses $eco_hold_margin
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $held {
  $net setDoNotTouch 0
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
global_connect
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $report_dir/antenna.rpt

# Base cells moved, resized or removed since the base database
set moved 0
set resized 0
set base_removed 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr base_removed
    continue
  }
  lassign $entry master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + $base_removed}]
puts $change_report "cells added: $added ([llength $new_cells] of the modules, [llength $new_flops] registers, $repair_cells by the repair)"
puts $change_report "base cells moved: $moved, resized: $resized, removed: $base_removed"
puts $change_report "router violations after the change: $change_violations, after the repair: $violations"
close $change_report

set drc_summary [open $report_dir/route_summary.rpt w]
puts $drc_summary "detailed route violations: $violations"
puts $drc_summary "cells added by the ECO: $added"
puts $drc_summary "base cells moved: $moved"
puts $drc_summary "base cells resized: $resized"
close $drc_summary

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# Timing on the extracted wires after the repair
extracted_timing "after detailed route, extracted wires" eco.spef
