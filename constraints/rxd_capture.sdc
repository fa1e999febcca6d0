# Scan capture: both clock pins at 25 MHz from one tester source

# The flow sets clock_tree_built to 1 once the tree is built and reads this
# file again, so that port delays count from the tree's mean arrival
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks, timed together because they share a source
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_mem -period 40.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Capture: functional paths into the flops, reset synchronizers bypassed
set_case_analysis 0 [get_ports scan_en]
# Test mode stays on through capture
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads, design rules and derates
source [file join [file dirname [info script]] rxd_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mem_outside [at_mean_arrival clk_mem]

# Every port 40% of the shift period outside

# clk_core ports
set core_inputs [get_ports {pix_valid pix_data[*] rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_ready scan_out[*]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# clk_mem ports, with the head of chain 7
set mem_inputs [get_ports {score_ready rst_mem_n scan_in[7]}]
set mem_outputs [get_ports {score_valid score_data[*]}]
set_input_delay {*}$mem_outside -max 16.0 $mem_inputs
set_input_delay {*}$mem_outside -min 0.0 $mem_inputs
set_output_delay {*}$mem_outside -max 16.0 $mem_outputs
set_output_delay {*}$mem_outside -min 0.0 $mem_outputs

# FIFO crossings are timed as ordinary paths here. Both clocks pulse from one
# source, so a pointer bit that races the skew between the trees into its
# synchronizer would capture the wrong value in the scan test. The layout
# meets this hold check with delay cells on those D pins.
