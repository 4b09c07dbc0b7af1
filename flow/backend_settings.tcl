# Settings of the clock tree, routing and finishing stages

# Clock trees. The fanout limit of 8 in the cell library binds clock nets as
# well, so no leaf cluster may hold more than 8 sinks.
set ::cts_cluster_size 8
set ::cts_max_skew 0.25
set ::small_clock_registers 10
set ::clock_root_buffer sg13g2_buf_4
set ::clock_gate_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}

# Timing repair behind the tree. The SRAMs' hold times need 0.1 ns in hand.
# Sign-off's extraction reads setup about 0.2 ns worse than the flow's, so
# setup repair keeps 0.2 ns in hand.
set ::hold_margin 0.1
set ::setup_margin 0.2

# Slew and load repair on the global routes. Extraction after detailed
# routing read up to 8 % more slew than the global routes' estimate, so
# the repair keeps 15 % in hand.
set ::slew_margin 15
set ::cap_margin 15

# Antennas and filler
set ::antenna_cell sg13g2_antennanp
set ::antenna_margin 30

# Fill the rows with decap cells where they fit and plain filler cells in the
# narrower gaps. Placed before detailed routing, the decap cells keep rule
# M1.b, and their active area and poly lift the die over the kit's density
# minimums of 35 % and 15 %, which filler cells and fill outside the cells
# reach only to about 30 % and 8 %.
set ::fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set ::route_iterations 64
set ::route_time_limit 2400

# ECO on the routed database. On run 09, sign-off's extraction read up to
# 14 % more load and slew on long data nets than the flow's, so the ECO
# mends every pin within 15 % of its limit at the slow corner.
set ::eco_slew_margin 15
set ::eco_cap_margin 15

# Clock slew bar at the slow corner for sign-off's 150 ps at the typical
# one. The flow reads leaf wires' resistance low, and on run 09 its slow
# reading of a clock pin came to as little as 0.68 of sign-off's typical
# one, so 150 ps there stands for 100 ps here.
set ::eco_clock_slew 0.100

# Rounds of mending, routing and timing
set ::eco_rounds 3

# A resized cell may move this far, in microns, to find room, or it keeps its size
set ::eco_max_move 5

# A clock leaf driver farther than this from the middle of its sinks, in
# microns, moves there when its pins miss the bar
set ::eco_leaf_reach 100
