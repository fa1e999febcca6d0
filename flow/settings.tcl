# Layout settings of the rxd block, by stage

# Kit
set site_name CoreSite
# Signal wires from Metal2 up; Metal1 serves only the ways into the cells'
# pins. With Metal1 open to wires the router ran short Metal1 wires beside
# cell pins, and where such a wire touched its own pin twice it left a ring
# of metal (one or two a run, on other nets each time).
set signal_layers Metal2-Metal5

# Routing tracks on the cells' grid, Metal1 to Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Share of each layer's capacity that global routing leaves free. Metal4
# carries no pin access, so it keeps the smallest reserve: at 0.15, with
# Metal1 closed to wires, one vertical edge in lane 1 went one track over
# after the hold repair. With the clock gates of the power recovery, 0.3 on
# Metal2 and Metal3 left one to three horizontal edges one track over, in
# lane 1 and in the line buffer's channel (the router's passes had brought
# 34,000 tracks of first overflow down to those); 0.25 routed with none and
# no violation. The clock rule below takes tracks too: with it, one edge in
# the line buffer's north channel, where the corridor beside slot 1 meets
# it, stayed one track over at 0.25 and at 0.2 on Metal2 and Metal3, and
# Metal5's reserve of 0.1 routed it with none.
set route_layer_adjustment {
  Metal2 0.25
  Metal3 0.25
  Metal4 0.1
  Metal5 0.05
}

# Clock nets above the leaves (flow/clock_ndr.tcl): twice the spacing on the
# signal layers, so that they couple less to their neighbours and a later
# metal-only change keeps away from them. With a width of 0.2 um and pitches
# of 0.42 and 0.48 um, the rule takes the tracks on both sides of the wire.
# Twice the width as well, on the 153 nets whose wire resistance came to
# half their driver's or more (before the power recovery's gates), cut their
# resistance by two fifths but added a fifth to their capacitance, and the
# insertion delay came out 32 ps longer than with the spacing alone.
set clock_rule clock_spacing
set clock_rule_layers Metal2:Metal5
set clock_rule_spacing *2

# Floorplan outline, fixed at RTL freeze: the frozen netlist's cells at their
# scan size and the 19 macros at the starting utilization of 62%, at 4:3. A
# later netlist change keeps this outline and only shows another utilization.
set core_width 2918.40
set core_height 2188.62
set die_aspect_range {1.27 1.40}
set die_margin 10.0

# Macro bands
set channel_north 100.0
set channel_south 120.0
set back_to_back 20.0
set macro_keepout 10.0
# Rows end this far from every macro edge. NW.b1 asks 1.8 um between NWells
# of different nets; a cell's NWell reaches 0.39 um past its row and the
# macro's 0.225 um past its pin edge, so 2.42 um holds in either row
# orientation. At 2.0 um the first row beyond a mirrored macro's pin edge
# stood 2.18 um away and, where it was a flipped row, its NWell came within
# 1.56 um of the macro's.
set macro_pin_keepout 2.42
set macro_spacing 20.0
set corridor_least 100.0
set south_gap_least 100.0

# Macro groups, by master and instance path
set line_buffer_macros {RM_IHPSG13_1P_256x64_c2_bm_bist u_line_buffer.*}
set column_sum_macros {RM_IHPSG13_1P_256x64_c2_bm_bist u_column_sum.*}
set column_sum_narrow {RM_IHPSG13_1P_256x16_c2_bm_bist u_column_sum.*}

# Unit regions, as instance patterns; each must match cells. Patterns with
# brackets are built with list, which keeps their backslashes.
set unit_input {u_input.* -u_input.threshold_output_q*}
set unit_row_select [list {u_line_buffer.*} {-u_line_buffer.u_slot\[*\].*}]

# The input unit's copy of the threshold is read only by the output unit,
# across the die, so it sits with its reader
set unit_output {u_output.* u_fifo.* u_input.threshold_output_q*}

# Top-level cells that join a region by name. The clk_mem reset
# synchronizer's stages share no small net with any region (the second
# stage's output resets the whole read side), so without this the placer
# put its first stage by the rst_mem_n pin, 1.7 mm from the second; both
# sit with the FIFO's read side, which they reset.
set top_level_regions {output {u_mem_reset_sync.*}}

# The column sums' own logic (difference, addend bus, commands, column bus)
# sits with the outer products and the covariance former; the slices stay at
# their macros
set unit_covariance [list {u_column_sum.*} {-u_column_sum.u_cs\[*\].*} {u_covariance.*}]
# Sources of the column bus, whose gates stay by them (see the regions)
set column_bus_sources [list {u_column_sum.u_cs\[*\].*}]
set unit_lane {u_solver.g_lane\[%d\].*}
set lane_index_pattern {^u_solver\.g_lane\[([0-9]+)\]\.}
set region_density 0.65

# The FIFO's storage and read select are wire-heavy; at 0.65 the output
# region held the worst congestion of the placed design
set output_density 0.5
set region_density_most 0.9

# The covariance former at 0.81 routed; where the lanes grow the centre past
# that density, the former keeps it and the lanes fill their regions more
set covariance_density_most 0.81

# Least width and height of a lane's box beside the input or output region
set side_box_least 50.0

# The row select takes the nine slices' 576 capture bits; at the centre
# density, in a square, its edges were the worst congestion. Height over
# width: it lies flat under the band that brings the buses.
set row_select_density 0.5
set row_select_aspect 0.5
set region_gap 15.0
# Depth of the band of slices along a macro row's pin edge, kept clear of the
# unit regions. At 40 um global routing overflowed by one track where the
# column bus and slice words turn along row S3 beside a strap's via stacks.
set slice_depth 50.0

# ECO reserves: free sites beside the narrow column-sum slice and the mark register
set eco_reserve_area 2500.0
set eco_mark_register {u_covariance.mark_q*}

# Pins
set pin_layer_side Metal3
set pin_layer_south Metal2
set pins_west {pix_valid pix_data* pix_ready}
set pins_east {score_valid score_data* score_ready clk_mem}
set pins_south {clk_core rst_core_n rst_mem_n scan_en test_mode scan_in* scan_out*}
set pin_span_side 300.0

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 60.0
set strap_offset 15.0
set macro_strap_width 2.0
set macro_strap_pitch 28.0
set macro_strap_offset 8.0

# Scan
set scan_chains 8
set scan_clock_main clk_core
set scan_clock_mixed clk_mem
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_lockup_latch sg13g2_dllrq_1
set clock_gate_cell sg13g2_slgcp_1
set scan_tie_high {sg13g2_tiehi L_HI}
set scan_band_height 20.0
set synchronizer_first_stages [list {*.stage_q\[0\]*} {*.first_q*}]

# Placement
set place_dont_use {sg13g2_lgcp_1 sg13g2_sighold}
# The lanes' operand selects are the most wire-heavy logic of the centre.
# With the error-bound test each lane grew by 13% and the centre's density
# rose from 0.72 to 0.77; at a target of 0.70 global routing then left one
# vertical edge in a lane one track over, wherever the lanes had room. At
# 0.66 the placer spreads the lanes into the corners beside the input and
# output regions (flow/regions.tcl); 0.62 packed the covariance former past
# its room and overflowed on 39 edges.
set place_density 0.66
set place_seed 1
set timing_derate 0.05

# Spare cells for metal-only fixes, placed after global placement (flow/spares.tcl).
# With spares at 0 the placement keeps the two ECO reserves empty instead, as
# release 1.0 did.
set spares 1

# Regular islands on a grid of this pitch over the cell rows, each with the
# mix below: master and count. Their inputs are tied low, the flops' resets
# high, through tie cells of at most spare_tie_fanout loads.
set spare_pitch 250.0
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_buf_2 1
  sg13g2_buf_8 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_tiehi 1
  sg13g2_tielo 1
}
set spare_tie_fanout 8
set spare_island_rows 4
set spare_island_fill 0.7

# A regular island may move this far from its grid point to find free rows
set spare_reach 100.0

# Large islands at the ECO sites: one and a half times each type of the
# ECO's modules mapped onto the spare types. rxd_flag_column maps to 11
# flops, 9 a21oi, 9 inv_1, 4 mux2, 6 nand2, 10 nor2, 5 o21ai, 3 xnor2 and
# 8 xor2; rxd_flag_window to 8 flops, 5 a21oi, 8 inv_1, 6 mux2, 15 nand2,
# 7 nor2, 6 o21ai, 6 xnor2 and 4 xor2. The buffers cover one and a half
# times the 14 that the ECO's long nets took in release 1.0, most of them
# on the column count's wires to the narrow macro.
set spare_column_mix {
  sg13g2_sdfrbpq_1 17
  sg13g2_nand2_1 9
  sg13g2_nor2_1 15
  sg13g2_inv_1 14
  sg13g2_inv_4 4
  sg13g2_buf_2 6
  sg13g2_buf_8 6
  sg13g2_mux2_1 6
  sg13g2_xor2_1 12
  sg13g2_xnor2_1 5
  sg13g2_a21oi_1 14
  sg13g2_o21ai_1 8
  sg13g2_tiehi 2
  sg13g2_tielo 2
}
set spare_mark_mix {
  sg13g2_sdfrbpq_1 12
  sg13g2_nand2_1 23
  sg13g2_nor2_1 11
  sg13g2_inv_1 12
  sg13g2_inv_4 4
  sg13g2_buf_2 5
  sg13g2_buf_8 5
  sg13g2_mux2_1 9
  sg13g2_xor2_1 6
  sg13g2_xnor2_1 9
  sg13g2_a21oi_1 8
  sg13g2_o21ai_1 9
  sg13g2_tiehi 2
  sg13g2_tielo 2
}
# The large islands are filled less, so that the ECO's wiring finds room
set spare_large_fill 0.6
set spare_large_reach 40.0

# Hold repair on global-route wires leaves this much setup slack on the paths
# that it delays. Without it a 0.68 ns delay cell on a column-sum capture
# flop, put there for its scan path, also delayed the flop's adder path,
# which then met by 0.038 ns in sign-off.
set route_hold_setup_margin 0.3

# ECO stage on the routed database: margins that the repair aims to keep
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# With spares the base's last repair keeps a wider setup margin. On the first
# base with spares the flow's extraction read the column bus's long wires
# 0.34 ns more optimistic than sign-off's: u_covariance.chunk_q[59] met by
# 0.129 ns here and missed by 0.214 ns there.
set spare_setup_margin 0.45
