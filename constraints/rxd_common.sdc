# Ports, design rules and derates shared by every mode

# Every input driven by a 4x buffer of the neighbour, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Every output sees 20 fF of wire and pin outside the block
set_load 0.020 [all_outputs]

# Design rules, as the cell library states them
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# FIFO crossings, found on the flat netlist by instance name. The first
# stage of every pointer, request and acknowledge synchronizer is the only
# flop that samples a foreign signal, so its D pin is where a crossing ends.
# The scan input pin of the same flop is left alone.
set fifo_sync_data [get_pins {*u_fifo*sync*stage_q[0]*/D}]

# Storage words, written by clk_core and read through the read mux by clk_mem
set fifo_storage [get_cells {*u_fifo*storage_q*}]
