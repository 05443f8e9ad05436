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

# Restructuring in setup repair can hang a new gate on an input port's own
# net, ahead of the buffer that the stage put at the pin, and sign-off wants a
# buffer at every port that switches. Such loads go back behind the buffer.
proc keep_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[regexp "^${label}_port\\d*\$" [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      continue
    }
    set output [[$buffer getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
    }
  }
  if {$moved > 0} {
    puts "$moved loads put back behind their port buffers"
  }
}

rename repair_timing repair_timing_base
proc repair_timing {args} {
  if {![info exists ::kpd_lvt_cells] || "-skip_vt_swap" ni $args} {
    set result [uplevel 1 [list repair_timing_base {*}$args]]
    keep_port_buffers
    return $result
  }
  set args [lsearch -all -inline -not -exact $args -skip_vt_swap]
  puts "setup repair with LVT, SLVT barred"
  set_dont_use [get_lib_cells $::kpd_slvt_cells]
  uplevel 1 [list repair_timing_base {*}$args]
  keep_port_buffers
  puts "setup repair with SLVT"
  unset_dont_use [get_lib_cells $::kpd_slvt_cells]
  set_dont_use $::kpd_dont_use
  uplevel 1 [list repair_timing_base {*}$args]
  keep_port_buffers
}

source $::env(FLOW_STAGE_SCRIPT)
