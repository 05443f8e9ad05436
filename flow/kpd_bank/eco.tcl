source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

set ::clock_tree_built 1
open_stage 7_route 1 $repair_corners
set_propagated_clock [all_clocks]

# Hold is repaired once more on extracted wires. There the fast corner came
# out about 2 ps under the hold margin that the global-route estimate met.
extract_for_timing $build_dir/8_eco_before.spef
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/8_eco_hold_before.rpt
report_worst_slack -min

remove_fillers
close_over_macros M5
global_route -start_incremental

# slew and load on extracted wires, the scan_en tree included
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/8_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
open_over_macros

filler_placement $filler_cells
global_connect
check_placement
check_supplies

set violations [router_violations $build_dir/8_eco_drc.rpt]
puts "router violations after the ECO: $violations"
save_stage 8_eco

extract_for_timing $build_dir/8_eco.spef
set figures [report_stage 8_eco 0]
dict set figures router_violations $violations
write_figures 8_eco $figures
