source flow/common/procs.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl

set view $::env(FLOW_VIEW)
set views_from $::env(FLOW_VIEWS_FROM)
set views_dir $build_dir/views
set corner [expr {$view in {lef netlist} ? "SS" : [string toupper $view]}]

# a top reads its partition's abstract and the partition's view at the corner
read_physical
if {[info exists bank_master]} {
  read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
}
read_libraries $corner
if {[info exists bank_master]} {
  read_liberty $::env(FLOW_BANK_VIEWS)/${bank_master}_[string tolower $corner].lib
}
read_db $build_dir/$views_from.odb
read_setup
read_layers

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# Port budgets follow the tree once there is one.
set ::clock_tree_built [expr {$views_from ni {1_floorplan 2_pdn 3_scan 4_place}}]
set routed [expr {[lsearch -exact {7_route 8_eco final} $views_from] >= 0}]

if {$view eq "netlist"} {
  read_sdc $::env(FLOW_SDC)
  set options [expr {[info exists filler_cells] ? [list -remove_cells $filler_cells] : {}}]
  write_verilog {*}$options $views_dir/$design.v
  write_sdc $views_dir/$design.sdc
  if {$routed} {
    extract_for_timing $views_dir/$design.spef
  }
  exit
}

# The views are timed without the input driving cells: the model would count
# the slow corner's driver into every arc of every corner.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set constraints $views_dir/${design}_$view.sdc
set out [open $constraints w]
puts $out [join $kept "\n"]
close $out
read_sdc $constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {$routed} {
  read_spef $views_dir/$design.spef
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -format end -group_path_count 5 > $views_dir/${design}_$view.rpt
report_checks -path_delay min -format end -group_path_count 5 >> $views_dir/${design}_$view.rpt
write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
