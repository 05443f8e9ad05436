set macro_masters {fakeregfile_128x64}
set utilization 0.54
set compare_strip 18.0
set macro_halo 1.0
set pin_sides {* bottom}
set facing_pairs 2
set scan_enable scan_en
set scan_chains 2
set sync_first_stage *stage1*
set max_routing_layer M6
set layer_limit M6
