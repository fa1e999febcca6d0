# A new ECO module synthesized alone, on the clk_core clock of its map

# The ECO's make rules fill in the module's clock ports from the insert map
set eco_clock_ports {}

foreach port $eco_clock_ports {
  if {[llength [get_ports -quiet $port]] > 0} {
    create_clock -name clk_core -period 6.667 [get_ports $port]
  }
}

# Its ports meet base logic on both sides. The base takes 40% of the period
# on each side, which leaves a path through the module a fifth of it.
if {[llength [all_clocks]] > 0} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $eco_clock_ports [get_name $port]] < 0} {
      lappend data_inputs $port
    }
  }
  if {[llength $data_inputs] > 0} {
    set_input_delay 2.667 -clock clk_core $data_inputs
  }
  set_output_delay 2.667 -clock clk_core [all_outputs]
}
