# Scan shift: both clock pins at 25 MHz from one tester source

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

# Shift: scan muxes select the chain, reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# FIFO crossings between clk_core and clk_mem

# Gray pointers, flush requests and acknowledges into the first synchronizer
# stage, bounded as in func so the crossing keeps its limit in every mode
set_max_delay 6.0 -ignore_clock_latency -to $fifo_sync_data
# The flop takes its scan input while shifting, so the D path is never
# captured here. Its same-edge hold check against the skew between the short
# clk_mem tree and the long clk_core tree would only add delay cells.
set_false_path -hold -to $fifo_sync_data
