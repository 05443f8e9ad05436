set design kpd_top
set frozen_die {258.444 172.260}
set macro_masters {fakeregfile_32x46}
set bank_master kpd_bank
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_orients {R0 MY MX R180}

# floorplan
set aspect_ratio 1.5
set edge_channel 2.0
set channel_limit 12.0
set macro_halo 2.0
set tap_distance 25
set stack_offset 19.0
set stack_strip 19.0
set row_least 14.0
set pin_sides {tok* left col* right apb_* top clk top rst_n top pclk top presetn top scan_* bottom}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5 M7}
set pin_tracks_apart 2
set pin_corner_space 1.0

# power grid
set rail_width 0.018
set strap_width_m5 0.12
set strap_pitch_m5 2.7
set strap_offset_m5 0.3
set macro_strap_pitch_m5 1.8
set macro_strap_width_m5 0.216
set strap_width_m6 0.288
set strap_width_m8 1.7
set strap_width_m9 1.5
set strap_gap_m9 1.0
set m9_pair_pitch 5.0
set stack_column_pitch 20.0
set feed_pitch 50.0
set cut_pitch_upper {0.34 0.1}
set stack_columns_upper 2
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114
set v8_block 4
set typical_supply 0.70
# a partition draws its cells' 2.49 mW of the bank's sign-off power and 3 mW for each of its four ways
set macro_power {fakeregfile_32x46 0.0015 kpd_bank 0.0145}

# scan
set scan_enable scan_en
set slew_margin 20
set scan_chains 4
set scan_chain_ports {{scan_in[8] scan_out[8] clk} {scan_in[9] scan_out[9] clk} {scan_in[10] scan_out[10] clk} {scan_in[11] scan_out[11] pclk}}
set scan_stripe 2.16
set sync_first_stage *stage1*

# placement
set max_routing_layer M7
set layer_limit M9
set place_density 0.65
set qualify_inset 1.5
set setup_margin 60

# clock tree
set clock_port clk
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 20
set root_distance_limit 10.0
set bank_clock_buffer BUFx12_ASAP7_75t_R
set bank_arrival_window 30
set band_stages_max 4
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_strong BUFx4_ASAP7_75t_R
set repair_corners {SS FF}
set setup_margin_cts 45
# Setup repair after the tree aims 10 ps above the margin. The token valids
# fan out along the west edge to their qualifying gates, and the hold
# buffers behind those gates left the repair's last ends 1.6 ps short.
set setup_target_cts 55
set hold_margin_cts 10
set hold_buffer_percent 30

# global route
set min_routing_layer M2
set setup_margin_grt 35

# detailed route
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database
set hold_margin_eco 10
