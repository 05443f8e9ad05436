# 1100 grade, 909 ps in func
# a partition draws its cells' 2.49 mW of the 1.0 GHz bank, scaled by rate, and 3.3 mW for each way
set macro_power {fakeregfile_32x46 0.00165 kpd_bank 0.0159}

# detailed route, with fillers for the LVT implant too
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# spare cells, about 2% of the standard-cell area in three lines across the
# band (doc/flow.rst)
set spare_pitch {17.0 12.5}

# Hold delay of the token data goes behind the gates that qualify it with
# tok*_tvalid where the setup slack through the gate stays at or above the
# floor. After global route the floor is the sign-off floor of 25 ps and the
# 25 ps by which global route may read above sign-off. After the tree it is
# above the 55 ps target of the setup pass that follows the hold repair, so
# that this pass leaves the moved buffers in place.
set token_hold_floor {cts 60 grt 50}
set token_data_ports tok*_tdata*
set token_valid_ports tok*_tvalid
set token_delay_cell BUFx2_ASAP7_75t_R

# The band's tree takes no buffer ahead of its root. With the partition's
# tree back at release 1.3's insertion delay the partitions' registers come
# out 17 ps after the band's mean, inside the 30 ps window. A buffer there
# brings them 12 ps ahead of it, and delays every register of the band.
set band_stages_max 0
