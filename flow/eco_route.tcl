# ECO routing: the nets whose pins changed, alone, in a scratch design where
# every other wire is held as special wiring (scripts/hold_wires.py), on the
# ECO's layers only. Reads ECO_SCRATCH_DEF and writes ECO_ROUTED_DEF.
# With ECO_ROUTE_PASS=upper it routes the second pass: base nets that gain
# pins and keep their wires, some of them above the ECO's layers; the layers
# are open up to those wires, so that the router keeps them, but global
# routing gets no capacity on the upper ones.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_settings.tcl
source $::env(FLOW_TOOL_HOOKS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set upper_pass [expr {[info exists ::env(ECO_ROUTE_PASS)] && $::env(ECO_ROUTE_PASS) eq "upper"}]
if {[info exists ::env(ECO_ROUTE_PASS)] && !$upper_pass && $::env(ECO_ROUTE_PASS) ne "first"} {
  error "ECO route: ECO_ROUTE_PASS is $::env(ECO_ROUTE_PASS), not first or upper"
}
set routed {}
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $handle

if {$upper_pass} {
  set_routing_layers -signal $eco_upper_signal_layers
} else {
  set_routing_layers -signal $eco_signal_layers
}
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# The clock nets above the leaves are held as special wiring, which carries
# no routing rule, so the router would keep only the layers' own spacing from
# them. Each of their shapes on this pass's layers gets a copy that reaches
# out by the rest of the rule's spacing, so that new wires, which keep the
# layer's spacing from it, keep the rule's from the real shape. The copies
# stay in this scratch design: only the routed nets' wiring is spliced.
source $::env(FLOW_DIR)/clock_ndr.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule $clock_rule]
if {$rule eq "NULL"} {
  error "ECO route: the scratch design has no rule $clock_rule"
}
lassign [split [expr {$upper_pass ? $eco_upper_signal_layers : $eco_signal_layers}] -] lowest highest
set reach {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $lowest} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "ECO route: rule $clock_rule has no spacing on [$layer getName]"
    }
    dict set reach [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  }
  if {[$layer getName] eq $highest} {
    set inside 0
  }
}
proc widen_clock_shape {swire layer x1 y1 x2 y2} {
  global reach copies
  set name [$layer getName]
  if {![dict exists $reach $name]} {
    return
  }
  set margin [dict get $reach $name]
  odb::dbSBox_create $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
  incr copies
}
set copies 0
set clock_held 0
foreach port {clk_core clk_mem} {
  foreach branch [clock_branch_nets $block $port] {
    set net [lindex $branch 0]
    if {[dict exists $routed [string map {\\ ""} [$net getName]]] || ![$net isSpecial]} {
      continue
    }
    incr clock_held
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            widen_clock_shape $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        } else {
          widen_clock_shape $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}
if {$clock_held == 0} {
  error "ECO route: no clock net above the leaves is held"
}

if {$upper_pass} {
  foreach layer $eco_upper_held_layers {
    set_global_routing_layer_adjustment $layer 1.0
  }
}
if {[dict size $routed] > 0} {
  global_route -congestion_report_file $report_dir/congestion.rpt -verbose
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set marks [detailed_route_num_drvs]
} else {
  # No net for this pass: the scratch design goes on as it is
  close [open $report_dir/route_drc.rpt w]
  set marks 0
}

# The router also reports marks between held shapes alone, which the held
# special wiring shows where the base's regular wiring merged them (slivers
# of a net's own patches); the finished layout's own check covers those. The
# count for the layout check is that of marks on the routed nets.
set on_routed 0
set held_only 0
set handle [open $report_dir/route_drc.rpt]
set sources {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^violation type:} $line]} {
    set sources {}
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
    set sources [regexp -all -inline {net:(\S+)} $text]
  } elseif {[regexp {^\s*bbox} $line]} {
    set hit 0
    foreach {whole name} $sources {
      if {[dict exists $routed [string map {\\ ""} $name]] || [dict exists $routed $name]} {
        set hit 1
      }
    }
    if {$hit} {
      incr on_routed
    } else {
      incr held_only
    }
  }
}
close $handle
if {$on_routed + $held_only != $marks} {
  error "ECO route: [expr {$on_routed + $held_only}] marks read from route_drc.rpt, the router counts $marks"
}
set summary_dir [file dirname $report_dir]/eco
file mkdir $summary_dir
set handle [open $summary_dir/route_summary[expr {$upper_pass ? "_upper" : ""}].rpt w]
puts $handle "nets routed: [dict size $routed]"
puts $handle "detailed route violations: $on_routed"
puts $handle "marks between held shapes alone: $held_only"
puts $handle "clock nets held with wider copies: $clock_held, copies: $copies"
close $handle
write_def $::env(ECO_ROUTED_DEF)
