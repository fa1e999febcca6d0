# Slack of the whole routed block on one set of parasitics, in one mode at one
# corner, with only that corner's libraries loaded: one line
#   MODE CORNER RC setup WNS TNS FAILING hold WNS TNS FAILING
# in ns, appended to SPREAD_FIGURES. Used with parasitics whose wire
# resistance is scaled to the kit's min and max rule sets.

source [file join [file dirname [info script]] timing_session.tcl]
load_routed_block $::env(SPREAD_DB) $::env(SPREAD_LIBS) $::env(SPREAD_SPEF) $::env(SPREAD_SDC)

# Worst and total negative slack and the failing endpoints of one kind
proc slack_figures {delay} {
  set worst [sta::worst_slack -$delay]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [format "%.4f %.4f %d" $worst $tns [llength $failing]]
}

set line [format "%s %s %s setup %s hold %s" $::env(SPREAD_MODE) $::env(SPREAD_CORNER) $::env(SPREAD_RC) \
  [slack_figures max] [slack_figures min]]
puts "rc spread: $line"
set out [open $::env(SPREAD_FIGURES) w]
puts $out $line
close $out
