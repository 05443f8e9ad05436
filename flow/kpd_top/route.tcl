source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl

set ::clock_tree_built 1
open_top_stage 6_grt $repair_corners
set_propagated_clock [all_clocks]
close_over_macros M5

detailed_route -output_drc $build_dir/7_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

open_over_macros

# ASAP7's LEF states no antenna rules, so a count above zero means the rules changed
set antennas [check_antennas -report_file $build_dir/7_route_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, see $build_dir/7_route_antennas.rpt"
}

# fill every row
filler_placement $filler_cells
global_connect
check_placement
check_supplies

set violations [router_violations $build_dir/7_route_drc.rpt]
puts "router violations after fill: $violations"

save_stage 7_route

# timing on extracted wires
extract_for_timing $build_dir/7_route.spef
set figures [report_stage 7_route 0]
dict set figures router_violations $violations
write_figures 7_route $figures
