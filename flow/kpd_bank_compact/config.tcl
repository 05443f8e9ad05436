# compact derivative of the 1.0 GHz bank (doc/flow.rst)

# floorplan: 201 rows of 0.27 um with the macro row's lower edge on the
# 48 nm grid, and a die width 24 nm off a multiple of 48 nm. Starting
# utilization, every flop counted as its scan twin, is the derivative's 65%.
set frozen_die {111.384 56.430}
set utilization 0.65

# spare cells, about 2% of the standard-cell area (doc/flow.rst)
set spare_pitch 13.3

# leaf clusters of up to 24 registers, as the grade's bank with its spares
set cts_sink_cluster 24

# the tree keeps a single stage behind the root buffer
set cts_single_root_stage 1

# Power recovery after the tree stops at the global route's margin plus the
# largest loss recorded between the two stages, 58 ps as in the grade's
# bank. After global route the compact bank takes none: recovered to 50 ps,
# its hold repair and the rerouted nets left the stage at +19.6 ps, under its
# 35 ps margin, with a downsized repair inverter on a long net at the worst.
set recovery_floor_cts 58

# power grid: the M6 strap that the base pattern starts 0.135 um below the
# compact core's top edge, and that does not fit below it, is taken out
set m6_edge_straps_trimmed 1

# The drop estimate's worst points lie at the row ends beside the way
# macros' halos; a strap of a net goes in at each row end whose nearest strap
# of that net is more than half the strap pitch back (doc/flow.rst)
set row_end_straps 1

# ECO on the routed database: the hold repair keeps setup at the sign-off
# floor of 25 ps and 10 ps of room. Without a floor it put in 382 hold
# buffers and took setup from +59.6 to +17.2 ps.
set setup_floor_eco 35
