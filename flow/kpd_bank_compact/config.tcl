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

# Power recovery after the tree and after global route stops at the next
# stage's margin plus the largest loss recorded between the two stages, as
# the grade's bank: 58 ps after the tree and 50 ps after global route.
set recovery_floor_cts 58
set recovery_floor_grt 50

# power grid: the M6 strap that the base pattern starts 0.135 um below the
# compact core's top edge, and that does not fit below it, is taken out
set m6_edge_straps_trimmed 1

# The drop estimate's worst points lie at the row ends beside the way
# macros' halos; a strap of a net goes in at each row end whose nearest strap
# of that net is more than half the strap pitch back (doc/flow.rst)
set row_end_straps 1
