source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl

set ::clock_tree_built 1
open_top_stage $::env(FLOW_FINAL_FROM) $repair_corners
set_propagated_clock [all_clocks]

check_placement
check_supplies
set violations [router_violations $build_dir/final_drc.rpt]
puts "router violations: $violations"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

extract_for_timing $build_dir/final.spef
set figures [report_stage final 0]
dict set figures router_violations $violations
write_figures final $figures
