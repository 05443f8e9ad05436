# 1100 grade, 909 ps in func
set macro_power {fakeregfile_128x64 0.0033}

# detailed route, with fillers for the LVT implant too
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# spare cells, about 2% of the standard-cell area (doc/flow.rst)
set spare_pitch 13.3

# With the spare groups in its rows the tree builder formed leaf clusters of
# 8 to 16 registers, against 20 to 25 before, and the tree came out two
# levels deeper and 100 ps later. Clusters of up to 24 keep it near the
# tree of release 1.3.
set cts_sink_cluster 24

# With the spare groups in place the builder put a buffer of fanout one
# behind the root buffer, which made the tree about 30 ps later than
# release 1.3's. It is taken out after the tree is built.
set cts_single_root_stage 1

# Power recovery after the tree and after global route stops at the next
# stage's margin plus the largest loss recorded between the two stages: 35 ps
# and 22.5 ps after the tree, and 25 ps of sign-off floor and 25 ps of
# correlation after global route.
set recovery_floor_cts 58
set recovery_floor_grt 50
