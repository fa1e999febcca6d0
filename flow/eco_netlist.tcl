# ECO netlists and insert map: reading the new modules' gate netlists and the
# map of their ports onto the base, and finding base objects by name.
# Reads ECO_MAP and ECO_MODULE_NETLISTS; sets map_lines, module_paths and netlist_of.

# Names as the database keeps them: brackets inside a flat path are escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A name as the netlist writes it, with or without its leading backslash
proc plain {name} {
  return [regsub {^\\} $name ""]
}

# An instance (kind Inst) or a net (kind Net) of the block by its name, as
# the database or the netlist spells it
proc find_object {kind name} {
  set block [ord::get_db_block]
  set name [plain $name]
  foreach spelling [list [db_name $name] $name] {
    set object [$block find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "ECO: no [string map {Inst instance Net net} $kind] $name"
}

proc find_inst {name} {
  return [find_object Inst $name]
}

proc find_net {name} {
  return [find_object Net $name]
}

# The lines of a map file that are neither blank nor comments, each as its
# line number and words; a line of another count of words than words_each stops
proc read_map {path words_each} {
  set entries {}
  set handle [open $path]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] != $words_each} {
      error "ECO: $path:$line_number: cannot read '$line'"
    }
    lappend entries [list $line_number $words]
  }
  close $handle
  return $entries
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
foreach entry [read_map $::env(ECO_MAP) 4] {
  lassign $entry line_number words
  lassign $words module_path port kind object
  if {$kind ni {net netof takes clock}} {
    error "ECO: $::env(ECO_MAP):$line_number: cannot read the kind $kind"
  }
  lappend map_lines [list [plain $module_path] $port $kind [plain $object] $line_number]
}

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

# Clock path of a clock net: its port first, then each clock gate and
# inverter met on the way up from the net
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
