# Settings of the metal-only ECO stage, apart from the base's so that a
# change here leaves the base's stages as they are

# The layers that the ECO's nets may take (Metal5 and above are held)
set eco_signal_layers Metal2-Metal4

# A second pass routes the base nets that gain pins and have wires on Metal5,
# keeping their wires and adding the new branches. The router keeps a net's
# wires only on layers that it may route, so the pass opens Metal5, gives
# global routing no capacity there, and blocks Metal5 and Via4 but around
# those nets' own shapes (scripts/hold_wires.py); the stage then compares
# every net's Metal5 and Via4 wiring with the base's (eco/layout.mk).
set eco_upper_signal_layers Metal2-Metal5
set eco_upper_held_layers {Metal5}

# A spare buffer beside the driver of any changed net whose new loads lie
# further than this length (um) or whose driver would pass sign-off's fanout
# limit, the first of these cells that is free within the reach (um) of the
# driver
set eco_buffer_length 500.0
set eco_buffer_reach 250.0
set eco_buffer_cells {sg13g2_buf_8 sg13g2_buf_2}

# Spares whose open outputs the base's wires leave without access: the
# router found none for these on a first route of the change (DRT-0073), so
# the assignment passes them by. The first two are of the release 1.1 base,
# the column island's two mux2 of the base with the power recovery's gates,
# and its three inverters of that base once the clock rule's wider copies
# (flow/eco_route.tcl) stand beside their outputs, a fourth inverter on
# the base with the pins of release 1.1 restored, and on the base with the
# FIFO's entry enables the mark island's first mux2 (its output) and a buf_8
# of the column island (its input, on the route of the upper layers), and on
# the base with the conditioning test the mark island's mux2 number 7 (its
# output), inverters number 5 and 6 (their inputs, on the route of the
# upper layers) and o21ai numbers 5 and 6, whose inputs A2 the base's wires
# wall in (number 5 still had an access point, and the upper pass rerouted
# its net at_q[36] off its Metal5 wire).
set eco_spares_blocked {spare_x03y02_buf_2_0 spare_mark_mux2_1_5 spare_column_mux2_1_2 spare_column_mux2_1_3
  spare_column_inv_1_0 spare_column_inv_1_1 spare_column_inv_1_2 spare_column_inv_1_3 spare_mark_mux2_1_0
  spare_column_buf_8_4 spare_mark_mux2_1_7 spare_mark_inv_1_5
  spare_mark_inv_1_6 spare_mark_o21ai_1_5 spare_mark_o21ai_1_6}

# Sign-off's fanout limit, which the changed nets and the ties keep
set eco_max_fanout 8
