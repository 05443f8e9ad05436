set macro_masters {fakeregfile_32x46}
set bank_master kpd_bank
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_orients {R0 MY MX R180}
set macro_halo 2.0
set pin_sides {tok* left col* right apb_* top clk top pclk top scan_* bottom}
set scan_enable scan_en
set scan_chains 2
set sync_first_stage *stage1*
set max_routing_layer M7
set layer_limit M9
