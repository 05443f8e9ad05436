# mode
set kpd_mode func
foreach source {::KPD_MODE ::env(KPD_MODE) ::env(SIGNOFF_MODE)} {
    if {[info exists $source]} {
        set kpd_mode [set $source]
        break
    }
}
if {$kpd_mode ni {func shift}} {
    error "kpd_top_1100.sdc: unknown mode '$kpd_mode', expected func or shift"
}

# clocks, 1100 grade
set core_period [expr {$kpd_mode eq "func" ? 909 : 10000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the stack macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan_en selects the functional paths of every scan flop and clock gate in func and the chains in shift
set_case_analysis [expr {$kpd_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports tok*_tready]
set_load 10 [get_ports {col*_tvalid col*_tdata*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# token inputs
set token_inputs [get_ports {tok*_tvalid tok*_tdata*}]
set_input_delay {*}$core_edge -max 450 $token_inputs
set_input_delay {*}$core_edge -min 0 $token_inputs
set_output_delay {*}$core_edge -max 450 [get_ports tok*_tready]
set_output_delay {*}$core_edge -min 0 [get_ports tok*_tready]

# sub-column outputs
set column_outputs [get_ports {col*_tvalid col*_tdata*}]
set_input_delay {*}$core_edge -max 500 [get_ports col*_tready]
set_input_delay {*}$core_edge -min 0 [get_ports col*_tready]
set_output_delay {*}$core_edge -max 500 $column_outputs
set_output_delay {*}$core_edge -min 0 $column_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chains 0 to 10 on clk, chain 11 on pclk
# In func the ports carry no meaning and stay timed, without an exception, at
# the partitions' budget for their own scan ports, since chains 0 to 7 run
# from a partition's scan port straight to the top's. The sub-column budget
# of 500 ps left such a path 470 ps for what the partition may use of 570 ps.
set scan_budget [expr {$kpd_mode eq "shift" ? 4000 : 400}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10}
set core_scan_in [get_ports [list scan_en {*}[lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[11]}]

# resets
# rst_n and presetn are asynchronous at the pins and enter two-stage synchronizers,
# so only the wire to the first stage is bounded, to one core period of func
set crossing_bound 909
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
# no hold check on the asynchronous reset pins, since their synchronizers accept a change at any time
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous. Every crossing ends in a synchronizer or in a register that the
# handshake holds stable, so only its wire is bounded, to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# no hold check across the asynchronous clocks, whose relative phase is arbitrary
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
