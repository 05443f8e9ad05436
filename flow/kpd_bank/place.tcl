source flow/common/procs.tcl
source flow/common/scan_stitch.tcl
source flow/common/checks.tcl
source flow/kpd_bank/config.tcl

open_stage 3_scan
global_connect

# first placement, for the chain order
global_placement -timing_driven -density $place_density

# chains by location
stitch_scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}} \
  scan_en $scan_stripe $sync_first_stage $build_dir/scan_chains.txt

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_place_electrical.rpt
report_tns
report_wns
report_worst_slack -min

set figures [dict merge [area_figures] [timing_figures]]
write_figures 4_place $figures
puts "place: $figures"

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
check_constraints $build_dir/4_place_constraints.rpt
