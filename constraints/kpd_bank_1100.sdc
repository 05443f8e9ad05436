# mode
set kpd_mode func
foreach source {::KPD_MODE ::env(KPD_MODE) ::env(SIGNOFF_MODE)} {
    if {[info exists $source]} {
        set kpd_mode [set $source]
        break
    }
}
if {$kpd_mode ni {func shift}} {
    error "kpd_bank_1100.sdc: unknown mode '$kpd_mode', expected func or shift"
}

# clock, 1100 grade
set core_period [expr {$kpd_mode eq "func" ? 909 : 10000}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the way macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en selects the functional paths of every scan flop and clock gate in func and the chains in shift
set_case_analysis [expr {$kpd_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# partition ports
# Every port runs from a register in the top to one in the bank or back. The top keeps the 400 ps of the
# 1.0 GHz grade (clock to output, the band's wire and repeaters, or a landing buffer's setup), and the bank
# takes the whole cut of the period: 479 ps of the 879 ps that uncertainty leaves. At 1.0 GHz its port paths
# used under 320 of their 570 ps.
set top_share 400
set partition_inputs [get_ports {rst_n ctl_bank_id ctl_clear req_valid req_data* rsp_credit}]
set partition_outputs [get_ports {ctl_busy req_credit rsp_valid rsp_data* evt_insert evt_conflict evt_full}]
set_input_delay {*}$core_edge -max $top_share $partition_inputs
set_input_delay {*}$core_edge -min 0 $partition_inputs
set_output_delay {*}$core_edge -max $top_share $partition_outputs
set_output_delay {*}$core_edge -min 0 $partition_outputs

# scan chains, both on clk
# in func the ports carry no meaning and take the partition budget, so they stay timed without an exception
set scan_budget [expr {$kpd_mode eq "shift" ? 4000 : $top_share}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
