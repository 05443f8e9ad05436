source flow/common/procs.tcl
source flow/common/scan_stitch.tcl
source flow/common/checks.tcl
source flow/kpd_top/config.tcl

read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_libraries SS
read_liberty $::env(FLOW_BANK_VIEWS)/${bank_master}_ss.lib
read_db $build_dir/3_scan.odb
read_sdc $::env(FLOW_SDC)
read_setup
read_layers
global_connect

# First placement, for the chain order. The placer's own repair is held
# off: it buffered for wires that repair_design sizes better afterwards
# (8,155 buffers against 3,403, for the same slack).
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# chains by location; the partitions' chains pass through their own ports
stitch_scan_chains $scan_chain_ports $scan_enable $scan_stripe $sync_first_stage $build_dir/scan_chains.txt

global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

# Each token data pin drives only gates that qualify it by tvalid (synthesis
# merges some into the head entry's select), and those gates are moved beside
# the pin, so that data toggling under valid low switches no long wire and no
# buffer behind them. The placer had put them up to 68 um inland beside the
# input buffers, and the wires from the pins had taken repeaters and hold
# buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set qualified 0
foreach bterm [$block getBTerms] {
  if {![string match {tok*_tdata*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + [dbu $qualify_inset]), [$core xMax] - [dbu $qualify_inset])}]
  foreach iterm [[$bterm getNet] getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] isBlock] || [is_scan_flop [[$gate getMaster] getName]]} {
      error "[$bterm getName] reaches [$gate getName] without a qualifying gate"
    }
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $x $y
    incr qualified
  }
}
puts "$qualified token data gates beside their pins"
detailed_placement
estimate_parasitics -placement

# repair
repair_design
detailed_placement
estimate_parasitics -placement
# Setup repair is held mostly to sizing. Left free, it put in about 4,600
# buffers to gain the last 6 ps on one endpoint.
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_buffering
detailed_placement
optimize_mirroring
check_placement
check_macros
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/4_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $build_dir/4_place_endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $build_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_place_electrical.rpt
report_tns
report_wns
report_worst_slack -min

set figures [dict merge [area_figures] [timing_figures]]
if {[dict get $figures slvt_share] > 100 * $kpd_slvt_share_max} {
  error [format "%.1f%% of the cells are SLVT, over the %.0f%% allowed" [dict get $figures slvt_share] [expr {100 * $kpd_slvt_share_max}]]
}
write_figures 4_place $figures
puts "place: $figures"

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
check_constraints $build_dir/4_place_constraints.rpt
