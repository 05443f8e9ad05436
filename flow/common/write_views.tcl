source flow/common/procs.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl

set view $::env(FLOW_VIEW)
set views_dir $build_dir/views
read_physical
read_libraries [expr {$view eq "lef" ? "SS" : [string toupper $view]}]
read_db $build_dir/$::env(FLOW_VIEWS_FROM).odb
read_setup
read_layers

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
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

estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5 > $views_dir/${design}_$view.rpt
write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
