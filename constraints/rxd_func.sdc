# Functional mode: clk_core 150 MHz, clk_mem 125 MHz, asynchronous

# The flow sets clock_tree_built to 1 once the tree is built and reads this
# file again, so that port delays count from the tree's mean arrival
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
create_clock -name clk_core -period 6.667 [get_ports clk_core]
create_clock -name clk_mem -period 8.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan and test logic off: the chip ties both pins low in normal operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers, loads, design rules and derates
source [file join [file dirname [info script]] rxd_common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mem_outside [at_mean_arrival clk_mem]

# Pixel stream, west edge, 65% of the clk_core period outside
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -max 4.33 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 4.33 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# Score stream, east edge, 45% of the clk_mem period outside
set score_outputs [get_ports {score_valid score_data[*]}]
set_output_delay {*}$mem_outside -max 3.6 $score_outputs
set_output_delay {*}$mem_outside -min 0.0 $score_outputs
set_input_delay {*}$mem_outside -max 3.6 [get_ports score_ready]
set_input_delay {*}$mem_outside -min 0.0 [get_ports score_ready]

# Scan pins, idle here, keep the test modes' 40% share of the period.
# Chain 7 starts on the clk_mem flops, every chain ends on clk_core flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 2.667 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$mem_outside -max 3.2 [get_ports {scan_in[7]}]
set_input_delay {*}$mem_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 2.667 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets: rst_core_n and rst_mem_n are asynchronous. Assertion acts at once
# and release passes a two-stage synchronizer, so only the wire to the
# synchronizer is bounded, to one period of the clock it resets.

# Reset assertion reaches the clk_core synchronizer within one cycle
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_core_n]
# No removal check on a pin without a clock, the synchronizer releases
set_false_path -hold -from [get_ports rst_core_n]
# Reset assertion reaches the clk_mem synchronizer within one cycle
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_mem_n]
# No removal check on a pin without a clock, the synchronizer releases
set_false_path -hold -from [get_ports rst_mem_n]

# FIFO crossings between clk_core and clk_mem

# Gray pointers, flush requests and acknowledges into the first synchronizer
# stage. 6.0 ns is under the shorter period (clk_core, 6.667 ns), so every bit
# of a pointer lands before the next pointer change can be launched, and a
# request is seen at the next receiving edge. The rest of the period covers
# the skew between the two trees, which this bound ignores.
set_max_delay 6.0 -ignore_clock_latency -to $fifo_sync_data
# The two clocks have no phase relation, so a hold check has no meaning
set_false_path -hold -to $fifo_sync_data

# Storage words read by clk_mem. A word is stable for at least two clk_mem
# periods before its pointer leaves the three-stage synchronizer on the read
# side, so one clk_mem period keeps the read well inside that time.
set_max_delay 8.0 -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_mem]
# The two clocks have no phase relation, so a hold check has no meaning
set_false_path -hold -from $fifo_storage -to [get_clocks clk_mem]

# Scan lockup latch

# In func scan_en = 0 holds every scan flop on its D input, so the lockup
# latch between chain 7's clk_mem and clk_core flops reaches no captured pin.
# The scan flop's SCD setup arc does not depend on SCE, so the timer still
# sees a clk_mem to clk_core path here; it is bounded like the FIFO crossings,
# with the clk_core period less the uncertainty. The latch exists once the
# layout has stitched the chains.
set lockup_latch [get_cells -quiet scan_lockup_latch]
if {[llength $lockup_latch] > 0} {
  set_max_delay 6.0 -ignore_clock_latency -from $lockup_latch
  # The two clocks have no phase relation in func, so a hold check has no meaning
  set_false_path -hold -from $lockup_latch
}
