# A stage of a speed grade's level runs the base level's script unchanged.
# The level's own settings are read right after the base configuration, and
# where the set-up holds LVT, each setup repair may change Vt: first with
# SLVT barred, then with it for the ends that LVT leaves short.
set grade_config flow/$::env(FLOW_GRADE_LEVEL)/config.tcl
set base_config flow/$::env(FLOW_BASE)/config.tcl

rename source source_file
proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  if {[lindex $args end] eq $::base_config} {
    uplevel 1 [list source_file $::grade_config]
  }
  return $result
}

rename repair_timing repair_timing_base
proc repair_timing {args} {
  if {![info exists ::kpd_lvt_cells] || "-skip_vt_swap" ni $args} {
    return [uplevel 1 [list repair_timing_base {*}$args]]
  }
  set args [lsearch -all -inline -not -exact $args -skip_vt_swap]
  puts "setup repair with LVT, SLVT barred"
  set_dont_use [get_lib_cells $::kpd_slvt_cells]
  uplevel 1 [list repair_timing_base {*}$args]
  puts "setup repair with SLVT"
  unset_dont_use [get_lib_cells $::kpd_slvt_cells]
  set_dont_use $::kpd_dont_use
  uplevel 1 [list repair_timing_base {*}$args]
}

source $::env(FLOW_STAGE_SCRIPT)
