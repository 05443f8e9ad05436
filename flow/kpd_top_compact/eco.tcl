source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl

set ::clock_tree_built 1
open_top_stage 7_route $repair_corners
set_propagated_clock [all_clocks]

# Hold is repaired once more on extracted wires, where the global route's
# estimate left the top's scan inputs under the margin that flat timing needs.
extract_for_timing $build_dir/8_eco_before.spef
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/8_eco_hold_before.rpt
report_worst_slack -min

remove_fillers
close_over_macros M5
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/8_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
open_over_macros

set antennas [check_antennas -report_file $build_dir/8_eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, see $build_dir/8_eco_antennas.rpt"
}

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
