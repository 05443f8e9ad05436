source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl

set ::clock_tree_built 1
open_top_stage 5_cts $repair_corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# estimate from the kit's extraction rules
source tools/hooks/grt_estimate.tcl

# M5 is closed over the stack macros, whose pins are 24 nm squares on M4
# with their supply pins beside them, as over the bank's way macros.
close_over_macros M5

# Detailed routing keeps much of M2 for pin access, so half of it is cut.
# Deeper cuts brought the M2 length nearer the routed one but moved the
# wires onto M4, and the estimate drew further from extraction.
set_global_routing_layer_adjustment M2 0.5

global_route -congestion_report_file $build_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/6_grt_setup_before.rpt

# repair on the routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_grt -skip_vt_swap -skip_buffering
repair_timing -hold -hold_margin $hold_margin_cts -setup_margin $setup_margin_grt -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

# the estimate that the correlation with extraction is measured on
estimate_parasitics -global_routing -spef_file $build_dir/6_grt.spef
report_stage 6_grt $setup_margin_grt
save_stage 6_grt
check_top_constraints $build_dir/6_grt_constraints.rpt
