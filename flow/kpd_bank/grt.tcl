source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

set ::clock_tree_built 1
open_stage 5_cts 1 $repair_corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# estimate from the kit's extraction rules
source tools/hooks/grt_estimate.tcl

# M5 is closed over the way macros while routing. Left open, the router
# came down through it just inside the macros' pin edge, onto M4 beside
# their supply pins, and left about 70 violations there.
close_over_macros M5

# Detailed routing keeps much of M2 for pin access. With the whole layer
# open the global route laid 1.7 times the routed M2 length on the long
# nets, and with 0.8 of it cut 1.2 times.
set_global_routing_layer_adjustment M2 0.8

global_route -congestion_report_file $build_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns

# repair on the routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_grt -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin_cts -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

# the estimate that the correlation with extraction is measured on
estimate_parasitics -global_routing -spef_file $build_dir/6_grt.spef
report_stage 6_grt $setup_margin_grt
save_stage 6_grt
check_constraints $build_dir/6_grt_constraints.rpt
