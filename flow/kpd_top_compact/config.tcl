# compact derivative of the 1.0 GHz top, four compact partitions (doc/flow.rst)

# Die from the partition's 111.384 um width: centre channel 8.616 um, the
# least gap that holds the 85 north pins and sets the partitions a whole
# number of 10 um apart, and a 1.5:1 aspect in whole rows.
set frozen_die {235.494 156.870}

# The chip's bump array stands with its phase set against the die, so that
# each rail keeps five columns and four rows, where an array centred on a
# VSS column leaves VDD four columns. Sign-off hangs each partition's
# current at its middle, and with both rails' columns and the rows centred
# on the die VSS read 2.07% at the south-west partition, 22.5 um from its
# nearest VSS column, against 1.9%. The array starts at the die's west edge,
# which brings the VSS columns to 17.5 um of the west partitions' middles,
# and 1.5 um above its south edge, which brings a row to 15.8 um of the
# south partitions' middles. VSS has the partition's one M6 strap fewer and
# reads the higher drop, so its columns go near the partitions with VSS at
# their worst.
set feed_array_centred 1
set feed_array_from {0.25 1.5}
set feed_points_least 20

# spare cells, about 2% of the standard-cell area in three lines across the
# band (doc/flow.rst)
set spare_pitch {17.0 12.5}

# token data hold delay behind the gates that qualify it with tok*_tvalid,
# at the grade top's floors (doc/flow.rst)
set token_hold_floor {cts 60 grt 50}
set token_data_ports tok*_tdata*
set token_valid_ports tok*_tvalid
set token_delay_cell BUFx2_ASAP7_75t_R

# The band's tree takes a buffer ahead of its root only where the
# partitions' registers would stand outside the 30 ps window without it.
# With none the compact partitions' registers came out 59.1 to 59.9 ps after
# the band's mean of 435.0 ps on the centre net, the earliest of the tree
# (first trial), so the base's limit of four stages holds, each kept only
# while it brings the partitions nearer the band's mean.
set band_stages_max 4

# ECO on the routed database (flow/kpd_top_compact/eco.tcl): hold repaired
# again on extracted wires to 20 ps, with setup kept at the sign-off floor of
# 25 ps and 10 ps of room. The stages' 10 ps left scan_in[10] into a landing
# register's scan input at +3.4 ps at sign-off (FF) and -2.7 ps in flat
# timing with the banks' trees. Raising the stages' hold margin to 20 ps
# instead left global route at +18.3 ps, and at +29.1 ps with 20 ps at the
# tree alone, against its 35 ps margin: the extra hold buffers on
# tok1_tvalid ahead of its qualifying gates.
set hold_margin_eco 20
set setup_floor_eco 35
