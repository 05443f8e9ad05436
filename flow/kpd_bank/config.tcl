set design kpd_bank
set macro_masters {fakeregfile_128x64}

# floorplan, with the outline frozen with the RTL
set frozen_die {124.344 60.750}
set utilization 0.54
set utilization_tolerance 0.005
set core_margin 1.08
set compare_strip 18.0
set macro_halo 1.0
set tap_distance 25
set pin_layer M5
set pin_sides {* bottom}
set facing_pairs 2
set pin_pitch_least 0.096
set pin_corner_space 2.0

# power grid
set rail_pitch 0.54
set strap_width_m5 0.12
set strap_pitch_m5 2.7
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set stack_column_pitch 10.0

# scan
set scan_enable scan_en
set scan_chains 2
set scan_stripe 2.16
set sync_first_stage *stage1*

# placement
set min_routing_layer M2
set max_routing_layer M6
set layer_limit M6
set place_density 0.65
set setup_margin 60

# power estimate
set macro_power {fakeregfile_128x64 0.003}
set typical_supply 0.70

# clock tree
set clock_port clk
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 20
set port_buffer BUFx2_ASAP7_75t_R
set scan_out_buffer BUFx6f_ASAP7_75t_R
set slew_margin 20
set repair_corners {SS FF}
set setup_margin_cts 45
set hold_margin_cts 10
set hold_buffer_percent 30

# global route
set setup_margin_grt 35

# detailed route
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database
set hold_margin_eco 10
